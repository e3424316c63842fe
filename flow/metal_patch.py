#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_compare as compare  # noqa: E402
from eco_compare import EcoError  # noqa: E402


# PATTERNS
# Each leaf gets its own random word, and blocks of the word are biased towards 0 or 1, so that
# wide decodes (an address equal to 0, a size equal to 0) are hit often.
WIDTH = 8192
BIASES = [(1, "any"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or"), (1, "any")]


def leaf_word(leaf, salt):
    data = hashlib.shake_256(repr((leaf, salt)).encode()).digest(WIDTH // 8)
    return int.from_bytes(data, "little")


def biased_pattern(leaf):
    if leaf[0] == "const":
        return (1 << WIDTH) - 1 if leaf[1] else 0
    block = WIDTH // len(BIASES)
    block_mask = (1 << block) - 1
    value = 0
    for index, (depth, kind) in enumerate(BIASES):
        word = leaf_word(leaf, index) & block_mask
        for extra in range(1, depth):
            other = leaf_word(leaf, (index, extra)) & block_mask
            word = word & other if kind == "and" else word | other
        value |= word << (index * block)
    return value


MASK = (1 << WIDTH) - 1
REACH_UM = 120


def simulate(graph):
    values = {net: biased_pattern(leaf) for net, leaf in graph.leaf.items()}
    for net in graph.order:
        function, inputs, _, _ = graph.gate[net]
        values[net] = function([values[n] if n is not None else 0 for n in inputs], MASK)
    graph.wide = values


def plain(name):
    return name.replace("\\", "")


# LAYOUT PLACES
def read_places(path):
    places = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise EcoError(f"{path}: no COMPONENTS section")
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          item, re.S)
        if match:
            places[plain(match.group(1))] = (int(match.group(3)), int(match.group(4)), match.group(2))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    return {name: (x / scale, y / scale, master) for name, (x, y, master) in places.items()}


def read_spares(path):
    spares, ties = [], []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, group, master, x, y, tie_net, state = line.split()
        item = {"name": name, "group": group, "master": master, "x": float(x), "y": float(y),
                "tie": tie_net, "state": state}
        (ties if state == "tie" else spares).append(item)
    if not spares:
        raise EcoError(f"{path}: no spare cells listed")
    return spares, ties


# THE LAYOUT AS A GRAPH THAT CAN BE EDITED
class Layout:
    def __init__(self, netlist, graph):
        self.netlist = netlist
        self.graph = graph
        self.loads = defaultdict(list)      # net -> [(instance, pin, output net or None)]
        self.outputs = defaultdict(list)    # instance -> output nets that are gates
        for net, (_, inputs, instance, pin) in graph.gate.items():
            self.outputs[instance].append(net)
        for instance, (master, pins) in netlist.instances.items():
            cell = netlist.masters[instance]
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None:
                    self.loads[net].append((instance, pin))
        self.rank = {net: i for i, net in enumerate(graph.order)}

    def fanout_region(self, instance, limit):
        region = set(self.outputs[instance])
        frontier = list(region)
        while frontier:
            net = frontier.pop()
            for load, _ in self.loads.get(net, []):
                for out in self.outputs.get(load, []):
                    if out not in region:
                        region.add(out)
                        frontier.append(out)
                        if len(region) > limit:
                            return None
        return sorted(region, key=self.rank.get)

    def fanin_cone(self, net, limit):
        cone = []
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.graph.gate:
                continue
            cone.append(current)
            if len(cone) > limit:
                break
            for child in self.graph.gate[current][1]:
                if child is not None and child not in seen:
                    seen.add(child)
                    stack.append(child)
        return cone


def pin_index(graph, net, pin):
    function, inputs, instance, out_pin = graph.gate[net]
    cell = graph.netlist.masters[instance]
    return cell.inputs.index(pin)


def forced_values(layout, instance, pin, region, forced):
    # values of the region's nets with one input pin of instance held at forced
    graph = layout.graph
    values = {}
    for net in region:
        function, inputs, gate_instance, _ = graph.gate[net]
        args = []
        cell = graph.netlist.masters[gate_instance]
        for position, child in enumerate(inputs):
            if gate_instance == instance and cell.inputs[position] == pin:
                args.append(forced)
            elif child in values:
                args.append(values[child])
            else:
                args.append(graph.wide.get(child, 0) if child is not None else 0)
        values[net] = function(args, MASK)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="synthesized netlist of the start level")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--layout", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_file", help="DEF of the start layout")
    parser.add_argument("--spares", help="spare list read from the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--keep-port", action="append", default=["scan_out*"])
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = compare.read_liberty(args.liberty)
    reference = compare.Netlist(args.reference, cells)
    patched = compare.Netlist(args.patched, cells)
    layout = compare.Netlist(args.layout, cells)
    if set(reference.ports) != set(patched.ports):
        raise EcoError("the revision changes the ports")

    # CHANGED ENDPOINTS
    # As in the late change: equal signatures, local proofs, then SAT for those that simulate alike.
    kinds = lambda netlist, kind: {n for n, c in netlist.masters.items() if c.kind == kind}
    for kind in ("flop", "gate", "macro"):
        if kinds(reference, kind) != kinds(patched, kind):
            difference = sorted(kinds(reference, kind) ^ kinds(patched, kind))
            raise EcoError(f"the revision adds or removes {kind} instances, which metal can't "
                           f"build: {' '.join(difference[:10])}")
    for name in sorted(kinds(patched, "flop")):
        if reference.masters[name].family != patched.masters[name].family:
            raise EcoError(f"register {name} changes its cell")
    reference_points, _ = compare.endpoints(reference, args.keep_port)
    patched_points, _ = compare.endpoints(patched, args.keep_port)
    signatures = {name: compare.Signatures(n) for name, n in
                  (("reference", reference), ("patched", patched), ("layout", layout))}
    graphs = {name: compare.Graph(n, signatures[name]) for name, n in
              (("reference", reference), ("patched", patched), ("layout", layout))}
    for graph in graphs.values():
        graph.simulate(compare.leaf_pattern)
    matcher = compare.Matcher(graphs["patched"], graphs["reference"])
    changed = []
    for point, net in sorted(patched_points.items()):
        if point not in reference_points:
            raise EcoError(f"endpoint {point} has no counterpart at the start level")
        if signatures["patched"].of(net) == signatures["reference"].of(reference_points[point]):
            continue
        if matcher.prove(net, reference_points[point], deep=True):
            continue
        changed.append(point)
    open_points = [p for p in changed if graphs["patched"].values.get(patched_points[p]) ==
                   graphs["reference"].values.get(reference_points[p])]
    proven = compare.sat_prove([(patched_points[p], reference_points[p]) for p in open_points],
                               graphs["patched"], graphs["reference"])
    proven_points = {open_points[i] for i in proven}
    changed = [p for p in changed if p not in proven_points]
    if not changed:
        raise EcoError("no endpoint changes")

    # WIDE SIMULATION
    simulate(graphs["patched"])
    simulate(graphs["layout"])
    edit = Layout(layout, graphs["layout"])
    layout_endpoints, _ = compare.endpoints(layout, args.keep_port)
    endpoint_of = defaultdict(list)
    for point, net in layout_endpoints.items():
        endpoint_of[net].append(point)

    def target(point, net):
        # the value an endpoint must take: the revision's where it has the endpoint, else its own
        if point in patched_points:
            return graphs["patched"].wide[patched_points[point]]
        return graphs["layout"].wide[net]

    for point in changed:
        if point not in layout_endpoints:
            raise EcoError(f"endpoint {point} is not in the layout")

    places = read_places(args.def_file) if args.def_file else {}
    spares, ties = read_spares(args.spares) if args.spares else ([], [])
    free = [s for s in spares if s["state"] == "free"]

    def place_of(instance):
        if instance == "":
            return None
        item = places.get(plain(instance))
        return None if item is None else item[:2]

    def driver_place(net):
        drivers = layout.drivers.get(net, [])
        return place_of(drivers[0][0]) if drivers else None

    def nearest(candidates, point):
        return min(candidates, key=lambda s: abs(s["x"] - point[0]) + abs(s["y"] - point[1]))

    # Nets that may feed a patch: logic nets of the layout, one of each value. Clock, scan and
    # spare nets are left out.
    def usable(net):
        drivers = layout.drivers.get(net, [])
        if len(drivers) != 1:
            return False
        instance, pin = drivers[0]
        if instance == "":
            return not net.startswith("scan_")
        if instance.startswith("spare_") or "clock" in net or "clk" in net:
            return False
        cell = layout.masters[instance]
        return cell.kind in ("comb", "flop", "macro") and (
            cell.kind != "comb" or cell.output_roles[pin][0] != "const")

    by_value = {}
    equals = defaultdict(list)
    for net, value in graphs["layout"].wide.items():
        if value in (0, MASK) or not usable(net):
            continue
        equals[value].append(net)
        current = by_value.get(value)
        if current is None:
            by_value[value] = net
    candidates = list(by_value.items())

    # A signal that the layout buffers comes in several equal nets. A spare's input takes the
    # one whose driver is strongest for its distance, because a weak gate driving the wire to a
    # spare group is slow and its slew comes near the limit.
    def drive(net):
        instance, pin = layout.drivers[net][0]
        if instance == "":
            return 4.0
        match = re.search(r"x(\d+)", layout.masters[instance].name.split("_")[0])
        return float(match.group(1)) if match else 1.0

    def best_equal(net, where):
        choices = equals.get(graphs["layout"].wide.get(net), [net])
        return min(choices, key=lambda n: ((distance(where, driver_place(n)) if driver_place(n) else 0.0)
                                           + 20.0) / drive(n))
    report = [f"changed endpoints: {len(changed)}"]

    # SEARCH
    # For each changed endpoint, the endpoint's own pin and every input pin of its layout cone
    # are tried as the point of the patch. Forcing the pin to 0 and to 1 gives the values that its
    # new driver must take for every endpoint in reach to match the revision: must_one, must_zero
    # and don't care. The pin then takes a spare tie, an existing net s, or a function of its
    # present net c and one existing net s: XOR, NAND or NOR in one spare, OR or AND in two.
    # Each form needs s to cover one set of patterns and to miss another.
    def needs(form, c, one, zero):
        if form == "tie":
            return None if one else (0, 0)
        if form == "net":
            return (one, zero)
        if form == "XOR":
            return ((one & ~c) | (zero & c), (one & c) | (zero & ~c))
        if form == "OR":
            return None if zero & c else (one & ~c, zero)
        if form == "AND":
            return None if one & ~c else (one, zero & c)
        if form == "NOR":
            return None if one & c else (zero & ~c, one)
        if form == "NAND":
            return None if zero & ~c else (zero, one & c)
        raise EcoError(form)

    forms = ["tie", "net", "XOR", "NAND", "NOR", "OR", "AND"]
    options = {}
    for point in changed:
        net = layout_endpoints[point]
        sites = [(point[1], point[2], None)]
        for gate_net in edit.fanin_cone(net, 3000):
            _, inputs, instance, _ = graphs["layout"].gate[gate_net]
            cell = layout.masters[instance]
            for position, child in enumerate(inputs):
                if child is not None:
                    sites.append((instance, cell.inputs[position], gate_net))
        found = []
        for instance, pin, gate_net in dict.fromkeys(sites):
            current = layout.instances[instance][1].get(pin)
            if current is None or current not in graphs["layout"].wide:
                continue
            region = []
            if gate_net is None:
                reach = [(point, net)]
                ok = {forced: MASK ^ (forced ^ target(point, net)) for forced in (0, MASK)}
            else:
                region = edit.fanout_region(instance, 4000)
                if region is None:
                    continue
                reach = [(p, n) for n in region for p in endpoint_of.get(n, [])]
                ok = {}
                for forced in (0, MASK):
                    values = forced_values(edit, instance, pin, region, forced)
                    good = MASK
                    for p, n in reach:
                        good &= MASK ^ (values[n] ^ target(p, n))
                        if not good:
                            break
                    ok[forced] = good
            if ok[0] | ok[MASK] != MASK:
                continue
            one = ok[MASK] & ~ok[0] & MASK
            zero = ok[0] & ~ok[MASK] & MASK
            c = graphs["layout"].wide[current]
            region_nets = set(region)
            for form in forms:
                need = needs(form, c, one, zero)
                if need is None:
                    continue
                if form == "tie":
                    found.append((instance, pin, current, form, None))
                    continue
                cover, miss = need
                hits = 0
                for value, source in candidates:
                    if value & cover == cover and value & miss == 0 and source not in region_nets \
                            and source != current:
                        found.append((instance, pin, current, form, source))
                        hits += 1
                        if hits >= 12:
                            break
        if not found:
            raise EcoError(f"no patch of at most two spares found for {point}")
        options[point] = found
        report.append(f"{point[1]}/{point[2]}: {len(found)} patch points and forms")

    # SPARES
    # A form is built from the free spares that can give its function: NAND2 or OAI22 with
    # paired inputs for NAND, NOR2 or AOI22 for NOR, and any of these with all inputs joined
    # for an inverter. Each endpoint in turn takes the form whose spares and wires cost least,
    # a spare counting as 20 um of wire.
    realizations = {
        "XOR": [("XOR2", ("A", "B"))],
        "NAND": [("NAND2", ("A", "B")), ("OAI22", ("A1 A2", "B1 B2"))],
        "NOR": [("NOR2", ("A", "B")), ("AOI22", ("A1 A2", "B1 B2"))],
        "INV": [("INV", ("A",)), ("NAND2", ("A B",)), ("NOR2", ("A B",)),
                ("AOI22", ("A1 A2 B1 B2",)), ("OAI22", ("A1 A2 B1 B2",))],
    }
    chains = {"XOR": ["XOR"], "NAND": ["NAND"], "NOR": ["NOR"], "OR": ["NOR", "INV"],
              "AND": ["NAND", "INV"]}

    def family_of(master):
        match = compare.FAMILY.match(master)
        return match.group(1) if match else master

    available = [s for s in free if family_of(s["master"]) in ("XOR2", "NAND2", "NOR2", "AOI22",
                                                                "OAI22", "INV")]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def build(option, taken):
        # spares for one option, nearest to its pins, with the wire length they add
        instance, pin, current, form, source = option
        load_place = place_of(instance)
        pins = [load_place, driver_place(current), driver_place(source)] if source else [load_place]
        pins = [p for p in pins if p]
        middle = (sum(p[0] for p in pins) / len(pins), sum(p[1] for p in pins) / len(pins))
        gates = []
        cost = 0.0
        used = set(taken)
        for step, kind in enumerate(chains[form]):
            best = None
            for family, groups in realizations[kind]:
                for spare in available:
                    if spare["name"] in used or family_of(spare["master"]) != family:
                        continue
                    where = (spare["x"], spare["y"])
                    if step == 0:
                        wire = sum(distance(where, p) for p in pins if p is not load_place)
                    else:
                        wire = distance(where, (gates[-1][0]["x"], gates[-1][0]["y"]))
                    if step == len(chains[form]) - 1 and load_place:
                        wire += distance(where, load_place)
                    if best is None or wire < best[0]:
                        best = (wire, spare, groups)
            if best is None:
                return None
            wire, spare, groups = best
            used.add(spare["name"])
            gates.append((spare, groups))
            cost += wire + 20.0
        return cost, gates

    # Random patterns can miss a rare term, so each choice is proven by SAT on the endpoints in
    # its reach before it is kept, and a choice that fails gives way to the next cheapest.
    edits = []
    taken = set()
    for point in sorted(changed, key=lambda p: len(options[p])):
        ranked = []
        for option in options[point]:
            instance, pin, current, form, source = option
            if form == "tie":
                tie = nearest(ties, place_of(instance)) if ties and place_of(instance) else None
                score = distance((tie["x"], tie["y"]), place_of(instance)) if tie else 0.0
                built = (score, [])
            elif form == "net":
                load_place, source_place = place_of(instance), driver_place(source)
                built = (distance(load_place, source_place) if load_place and source_place else 0.0, [])
            else:
                built = build(option, taken)
                if built is None:
                    continue
            ranked.append((built[0], len(ranked), option, built[1]))
        ranked.sort(key=lambda item: item[:2])
        kept = None
        for score, _, option, gates in ranked[:40]:
            instance, pin, current, form, source = option
            if gates:
                spare = gates[0][0]
                source = best_equal(source, (spare["x"], spare["y"]))
                option = (instance, pin, current, form, source)
            saved = save_state(graphs["layout"], instance)
            apply_edit(graphs["layout"], cells, instance, pin, form, current, source, gates)
            simulate(graphs["layout"])
            points_now, _ = compare.endpoints(layout, args.keep_port)
            reach = [p for p in points_now if p in patched_points and (
                p == point or graphs["layout"].wide[points_now[p]] != saved["values"].get(points_now[p]))]
            pairs = [(patched_points[p], points_now[p]) for p in reach]
            if len(compare.sat_prove(pairs, graphs["patched"], graphs["layout"])) == len(pairs):
                kept = (option, gates)
                break
            print(f"{point[1]}: {form} at {instance}/{pin} with {source} fails the proof", file=sys.stderr)
            restore_state(graphs["layout"], saved)
        if kept is None:
            raise EcoError(f"no proven patch of at most two spares for {point}")
        option, gates = kept
        taken.update(g[0]["name"] for g in gates)
        edits.append((point, option, gates))
        instance, pin, current, form, source = option
        print(f"{point[1]}: {form} at {instance}/{pin} on {current} with {source} "
              f"by {' '.join(g[0]['name'] for g in gates)}", file=sys.stderr)
        edit = Layout(layout, graphs["layout"])

    # CHECK
    # Every endpoint of the revision must now simulate alike on the edited layout, and the
    # changed ones are proven by SAT.
    layout_endpoints, _ = compare.endpoints(layout, args.keep_port)
    wrong = [p for p, n in patched_points.items()
             if p in layout_endpoints and graphs["layout"].wide[layout_endpoints[p]] != graphs["patched"].wide[n]]
    if wrong:
        raise EcoError(f"{len(wrong)} endpoints differ after the patch, first {wrong[:5]}")
    pairs = [(patched_points[p], layout_endpoints[p]) for p in changed]
    proven = compare.sat_prove(pairs, graphs["patched"], graphs["layout"])
    if len(proven) != len(pairs):
        failed = [changed[i] for i in range(len(pairs)) if i not in proven]
        raise EcoError(f"SAT does not prove the patched endpoints {failed}")
    report.append(f"proven by SAT: {len(proven)} changed endpoints")

    # EDIT LIST AND RECORD
    lines = []
    record = []
    left_taken = set(taken)
    for point, option, gates in edits:
        instance, pin, current, form, source = option
        target_name = f"{compare.tcl_word(plain(instance))} {pin}"
        if form == "tie":
            tie = nearest(ties, place_of(instance))
            lines.append(f"metal_tie {target_name} {tie['tie']}")
            record.append(f"{plain(instance)}/{pin}: tied low by {tie['name']} ({tie['group']})")
            continue
        if form == "net":
            # Endpoints that share a patch point give the same rewire, which is made once.
            line = f"metal_rewire {target_name} {driver_ref(layout, source)}"
            if line not in lines:
                lines.append(line)
                record.append(f"{plain(instance)}/{pin}: moved to the net of {driver_ref(layout, source)}")
            continue
        inputs = [driver_ref(layout, current), driver_ref(layout, source)]
        for step, (spare, groups) in enumerate(gates):
            connections = []
            feeds = inputs if step == 0 else [f"spare:{gates[step - 1][0]['name']}"]
            for group, feed in zip(groups, feeds):
                for spare_pin in group.split():
                    connections += [spare_pin, feed]
            last = step == len(gates) - 1
            lines.append(f"metal_gate {spare['name']} {{{' '.join(connections)}}} "
                         f"{{{target_name if last else ''}}}")
            kind = chains[form][step]
            record.append(f"{spare['name']} ({spare['group']}, {spare['master']}): {kind} "
                          f"for {plain(instance)}/{pin}, {form} of {' and '.join(inputs)}")
    report += record
    left = defaultdict(int)
    for spare in free:
        if spare["name"] not in left_taken:
            left[(spare["group"], family_of(spare["master"]))] += 1
    report.append("free spares left: " + ", ".join(f"{g} {f} {n}" for (g, f), n in sorted(left.items())))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def driver_ref(netlist, net):
    instance, pin = netlist.drivers[net][0]
    if instance == "":
        return f"port:{pin}"
    return compare.tcl_word(f"{plain(instance)}/{pin}")


def save_state(graph, instance):
    netlist = graph.netlist
    return {"instance": instance, "pins": netlist.instances[instance],
            "names": set(netlist.instances), "drivers": set(netlist.drivers),
            "gate": dict(graph.gate), "leaf": dict(graph.leaf), "values": graph.wide}


def restore_state(graph, saved):
    netlist = graph.netlist
    netlist.instances[saved["instance"]] = saved["pins"]
    for name in set(netlist.instances) - saved["names"]:
        del netlist.instances[name]
        del netlist.masters[name]
    for net in set(netlist.drivers) - saved["drivers"]:
        del netlist.drivers[net]
    graph.gate = saved["gate"]
    graph.leaf = saved["leaf"]
    graph.order = graph.topological()
    graph.wide = saved["values"]


def apply_edit(graph, cells, instance, pin, form, current, source, gates):
    netlist = graph.netlist
    if form == "tie":
        new_net = "1'b0"
        graph.leaf[new_net] = ("const", 0)
    elif form == "net":
        new_net = source
    else:
        feeds = [current, source]
        for step, (spare, groups) in enumerate(gates):
            master = spare["master"]
            cell = cells[master]
            name = f"metal_{spare['name']}"
            new_net = f"metal_net_{spare['name']}"
            pins = {}
            for group, feed in zip(groups, feeds):
                for spare_pin in group.split():
                    pins[spare_pin] = feed
            output = cell.outputs[0]
            pins[output] = new_net
            netlist.instances[name] = (master, pins)
            netlist.masters[name] = cell
            netlist.drivers[new_net] = [(name, output)]
            key = (master, output)
            if key not in graph.evaluators:
                graph.evaluators[key] = compare.compile_function(cell.functions[output], cell.inputs)
            graph.gate[new_net] = (graph.evaluators[key], [pins.get(p) for p in cell.inputs], name, output)
            feeds = [new_net]
    master, pins = netlist.instances[instance]
    pins = dict(pins)
    pins[pin] = new_net
    netlist.instances[instance] = (master, pins)
    cell = netlist.masters[instance]
    for out in cell.outputs:
        net = pins.get(out)
        if net in graph.gate:
            function, _, _, out_pin = graph.gate[net]
            graph.gate[net] = (function, [pins.get(p) for p in cell.inputs], instance, out_pin)
    graph.order = graph.topological()


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"metal_patch: {error}", file=sys.stderr)
        sys.exit(1)
