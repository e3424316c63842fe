#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

UNITS = ["u_xform", "u_pred", "u_look", "u_refill", "u_seq", "u_banks", "u_align", "u_regs",
         "u_hset"]
BINS = [(-10.0, "0 to -10"), (-20.0, "-10 to -20"), (-40.0, "-20 to -40"),
        (-80.0, "-40 to -80"), (None, "below -80")]
SUMMARY_KEYS = ["period clk", "period lite_clk", "setup_wns", "setup_tns", "failing_endpoints",
                "listed_below", "unloaded_drivers_without_parasitics"]
PORTS = ["win_ready", "m_axi_arready"]


class ReportError(Exception):
    pass


# READERS
def read_summary(folder):
    path = folder / "summary.txt"
    if not path.exists():
        raise ReportError(f"{path}: missing, so the timing run did not finish")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(period \w+|\w+) (-?\d+(?:\.\d+)?(?:e[+-]?\d+)?)", line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        values[match.group(1)] = float(match.group(2))
    for key in SUMMARY_KEYS:
        if key not in values:
            raise ReportError(f"{path}: no line for {key}")
    return values


def read_tsv(path, header):
    if not path.exists():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise ReportError(f"{path}: header is not {header}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not re.fullmatch(r"-?\d+\.\d+", fields[0]):
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        rows.append([float(fields[0])] + fields[1:])
    return rows


# Sign-off's per-endpoint facts of one mode and corner. Only the setup slacks are read, in ns.
def read_signoff(path):
    if not path.exists():
        raise ReportError(f"{path}: missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"]:
            continue
        if len(fields) < 6 or fields[2] not in ("setup", "output setup") \
                or not re.fullmatch(r"-?\d+(\.\d+)?", fields[4]):
            raise ReportError(f"{path}:{number}: unparsed setup slack: {line[:200]}")
        slack = 1000.0 * float(fields[4])
        slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise ReportError(f"{path}: no setup slack")
    return slacks


def unit_of(pin):
    if "/" not in pin:
        return "ports"
    head = pin.split("/")[0].split(".")[0]
    return head if head.startswith("u_") else "other"


def bin_of(slack):
    for index, (floor, _) in enumerate(BINS):
        if floor is None or slack >= floor:
            return index
    raise AssertionError


# PATH REPORTS
NUMBER = r"-?\d+\.\d+"
LINE_KINDS = [
    ("start", re.compile(r"Startpoint: (\S+) \((.*)\)")),
    ("end", re.compile(r"Endpoint: (\S+) \((.*)\)")),
    ("group", re.compile(r"Path Group: (\S+)")),
    ("type", re.compile(r"Path Type: max")),
    ("header", re.compile(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description")),
    ("rule", re.compile(r"-+")),
    ("blank", re.compile(r"")),
    ("clock", re.compile(rf"({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)")),
    ("network", re.compile(rf"({NUMBER})\s+({NUMBER})\s+clock network delay \((propagated|ideal)\)")),
    ("adjust", re.compile(rf"({NUMBER})\s+({NUMBER})\s+(clock uncertainty|clock reconvergence pessimism"
                          r"|library setup time|output external delay|max_delay)")),
    ("external", re.compile(rf"({NUMBER})\s+({NUMBER}) [v^] input external delay")),
    ("driver", re.compile(rf"(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) [v^] (\S+) \((\S+)\)")),
    ("load", re.compile(rf"({NUMBER})\s+({NUMBER})\s+({NUMBER}) [v^] (\S+) \((\S+)\)")),
    ("capture", re.compile(rf"({NUMBER}) [v^] (\S+) \((\S+)\)")),
    ("arrival", re.compile(rf"({NUMBER})\s+data arrival time")),
    ("required", re.compile(rf"({NUMBER})\s+data required time")),
    ("slack", re.compile(rf"({NUMBER})\s+slack \((VIOLATED|MET)\)")),
]


def classify(path, number, line):
    text = line.strip()
    for kind, pattern in LINE_KINDS:
        match = pattern.fullmatch(text)
        if match:
            return kind, match
    raise ReportError(f"{path}:{number}: unparsed line: {line}")


def read_paths(path):
    if not path.exists():
        raise ReportError(f"{path}: missing")
    records = []
    record = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind, match = classify(path, number, line)
        if kind == "start":
            record = {"start": match.group(1), "end": None, "stages": [], "section": "launch",
                      "arrival": None, "required": None, "slack": None, "line": number}
            records.append(record)
            continue
        if kind in ("blank", "rule", "header", "type"):
            continue
        if record is None:
            raise ReportError(f"{path}:{number}: line before the first Startpoint: {line}")
        if kind == "end":
            record["end"] = match.group(1)
        elif kind == "group":
            record["group"] = match.group(1)
        elif kind == "driver" and record["section"] == "launch":
            # An output line carries the cell's own delay, and the input line before it the wire's.
            pin, cell = match.group(6), match.group(7)
            if cell != "in":
                record["stages"].append((pin.rsplit("/", 1)[0], cell, float(match.group(4))))
        # Arrival and required time each come twice, the second time in the slack sum.
        elif kind == "arrival" and record["section"] == "launch":
            record["arrival"] = float(match.group(1))
            record["section"] = "capture"
        elif kind == "arrival" and record["section"] == "capture" and record["required"] is not None:
            if abs(float(match.group(1)) + record["arrival"]) > 0.01:
                raise ReportError(f"{path}:{number}: arrival differs from the one above")
        elif kind == "required" and record["section"] == "capture":
            if record["required"] is None:
                record["required"] = float(match.group(1))
            elif abs(float(match.group(1)) - record["required"]) > 0.01:
                raise ReportError(f"{path}:{number}: required time differs from the one above")
        elif kind in ("arrival", "required"):
            raise ReportError(f"{path}:{number}: {kind} time out of place")
        elif kind == "slack":
            record["slack"] = float(match.group(1))
            record["section"] = "done"
    for record in records:
        for key in ("end", "arrival", "required", "slack"):
            if record[key] is None:
                raise ReportError(f"{path}:{record['line']}: path has no {key}")
        if not record["stages"]:
            raise ReportError(f"{path}:{record['line']}: path has no cell")
    return records


# A launching register or macro is not a logic stage.
def logic_stages(record):
    stages = record["stages"]
    start_instance = record["start"]
    if stages and stages[0][0] == start_instance:
        return stages[0], stages[1:]
    return None, stages


def collapse(pin):
    return re.sub(r"\[\d+\]", "[*]", pin)


# OUTPUT
def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="tables of the speed study's setup reports")
    parser.add_argument("study", type=pathlib.Path, help="timing run at the trial period")
    parser.add_argument("check", type=pathlib.Path, help="timing run at the signed-off period")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--signoff", type=pathlib.Path,
                        help="sign-off's timing facts of the same layout at the longer period")
    arguments = parser.parse_args()
    out = []

    # totals
    study = read_summary(arguments.study)
    check = read_summary(arguments.check)
    listed = read_tsv(arguments.study / "endpoints.tsv",
                      ["slack", "endpoint", "startpoint", "launch", "capture"])
    check_listed = read_tsv(arguments.check / "endpoints.tsv",
                            ["slack", "endpoint", "startpoint", "launch", "capture"])
    for summary, rows, folder in ((study, listed, arguments.study), (check, check_listed, arguments.check)):
        if any(row[0] >= summary["listed_below"] for row in rows):
            raise ReportError(f"{folder}: endpoints.tsv lists slacks of {summary['listed_below']} or more")
    ends = [row for row in listed if row[0] < 0]
    check_ends = [row for row in check_listed if row[0] < 0]
    for summary, rows, folder in ((study, ends, arguments.study), (check, check_ends, arguments.check)):
        if int(summary["failing_endpoints"]) != len(rows):
            raise ReportError(f"{folder}: summary counts {summary['failing_endpoints']:.0f} failing "
                              f"endpoints, the list holds {len(rows)}")
        total = sum(row[0] for row in rows)
        if abs(total - summary["setup_tns"]) > 0.01 * len(rows) + 0.01:
            raise ReportError(f"{folder}: endpoint slacks add up to {total:.2f}, TNS is "
                              f"{summary['setup_tns']:.2f}")
        if rows and abs(rows[0][0] - summary["setup_wns"]) > 0.01:
            raise ReportError(f"{folder}: worst endpoint {rows[0][0]:.2f}, WNS {summary['setup_wns']:.2f}")

    out.append("SETUP AT SS")
    totals = []
    for label, summary, rows in (("trial", study, ends), ("signed off", check, check_ends)):
        totals.append([label, f"{summary['period clk']:.0f}", f"{summary['period lite_clk']:.0f}",
                       f"{summary['setup_wns']:+.2f}", f"{summary['setup_tns']:.2f}", len(rows)])
    out.append(table(totals, ["period", "clk ps", "lite_clk ps", "WNS ps", "TNS ps",
                              "failing endpoints"]))
    by_clock = {}
    for row in ends:
        by_clock.setdefault(row[4], []).append(row[0])
    clock_rows = [[clock, len(slacks), f"{min(slacks):+.2f}", f"{sum(slacks):.2f}"]
                  for clock, slacks in sorted(by_clock.items())]
    out.append("")
    out.append(table(clock_rows, ["capture clock", "failing", "WNS ps", "TNS ps"]))
    out.append(f"\ndrivers without parasitics, all unloaded: "
               f"{study['unloaded_drivers_without_parasitics']:.0f}")

    # against the longer period
    # Every path but those of lite_clk and the reset bound loses exactly the period difference.
    shift = check["period clk"] - study["period clk"]
    if check["listed_below"] < shift:
        raise ReportError(f"{arguments.check}: lists endpoints below {check['listed_below']:.0f} ps, "
                          f"the period difference is {shift:.0f} ps")
    study_slack = {row[1]: row[0] for row in ends}
    moved = {row[1]: row[0] - shift for row in check_listed if row[0] - shift < 0}
    both = sorted(set(study_slack) & set(moved))
    worst_gap = max((abs(study_slack[name] - moved[name]) for name in both), default=0.0)
    out.append(f"\nendpoints failing at {study['period clk']:.0f} ps: {len(study_slack)}; "
               f"within {shift:.0f} ps at {check['period clk']:.0f} ps: {len(moved)}; in both: {len(both)}; "
               f"largest difference after the move: {worst_gap:.2f} ps")

    if arguments.signoff:
        signoff = read_signoff(arguments.signoff)
        signoff_moved = {name: slack - shift for name, slack in signoff.items() if slack - shift < 0}
        check_slack = {row[1]: row[0] for row in check_listed}
        common = sorted(set(check_slack) & set(signoff))
        gaps = sorted(check_slack[name] - signoff[name] for name in common)
        missing = sorted(name for name in signoff if signoff[name] < shift and name not in check_slack)
        worst_signoff = min(signoff.values())
        out.append(f"\nSIGN-OFF'S SLACKS AT {check['period clk']:.0f} ps ({arguments.signoff})")
        out.append(f"worst setup slack {worst_signoff:+.2f} ps against {check['setup_wns']:+.2f} ps here")
        out.append(f"endpoints within {shift:.0f} ps: {len(signoff_moved)} in sign-off, {len(moved)} here; "
                   f"listed in sign-off but not here: {len(missing)}")
        out.append(f"moved by {shift:.0f} ps, sign-off's slacks give WNS {worst_signoff - shift:+.2f} ps and "
                   f"TNS {sum(signoff_moved.values()):.2f} ps")
        if gaps:
            out.append(f"slack here minus sign-off's over the {len(gaps)} endpoints listed here: "
                       f"median {gaps[len(gaps) // 2]:+.2f}, least {gaps[0]:+.2f}, most {gaps[-1]:+.2f} ps")
        extra = sorted((study_slack[name], name, signoff[name] - shift) for name in study_slack
                       if name not in signoff_moved)
        out.append(f"failing here but not by sign-off's slacks moved by {shift:.0f} ps: {len(extra)}")
        for slack, name, other in extra:
            out.append(f"  {name}  {slack:+.2f} here, {other:+.2f} from sign-off")

    # by unit and bin
    units = list(UNITS)
    for row in ends:
        unit = unit_of(row[1])
        if unit not in units and unit not in ("ports", "other"):
            units.append(unit)
    units += ["ports", "other"]
    counts = {unit: [0] * len(BINS) for unit in units}
    worst = {}
    for row in ends:
        unit = unit_of(row[1])
        counts[unit][bin_of(row[0])] += 1
        worst[unit] = min(worst.get(unit, 0.0), row[0])
    grid = []
    for unit in units:
        grid.append([unit] + counts[unit] + [sum(counts[unit]),
                     f"{worst[unit]:+.2f}" if unit in worst else "-"])
    grid.append(["total"] + [sum(counts[unit][i] for unit in units) for i in range(len(BINS))]
                + [len(ends), f"{ends[0][0]:+.2f}" if ends else "-"])
    out.append("\nFAILING ENDPOINTS BY UNIT AND SLACK (ps)")
    out.append(table(grid, ["unit"] + [label for _, label in BINS] + ["all", "worst"]))

    # endpoint families
    families = {}
    for row in ends:
        family = families.setdefault(collapse(row[1]), [0, 0.0])
        family[0] += 1
        family[1] = min(family[1], row[0])
    family_rows = sorted(([name, count, f"{slack:+.2f}"] for name, (count, slack) in families.items()),
                         key=lambda item: float(item[2]))
    out.append("\nFAILING ENDPOINTS BY REGISTER")
    out.append(table(family_rows, ["endpoint", "count", "worst ps"]))

    # worst paths
    records = read_paths(arguments.study / "worst_paths.rpt")
    expected = ends[:arguments.worst]
    if len(records) != len(expected):
        raise ReportError(f"worst_paths.rpt holds {len(records)} paths, expected {len(expected)}")
    path_rows = []
    for rank, (record, row) in enumerate(zip(records, expected), 1):
        endpoint_instance = row[1].rsplit("/", 1)[0] if "/" in row[1] else row[1]
        if record["end"] != endpoint_instance or abs(record["slack"] - row[0]) > 0.01:
            raise ReportError(f"worst_paths.rpt path {rank} ends at {record['end']} with "
                              f"{record['slack']}, the list has {row[1]} with {row[0]}")
        launch, logic = logic_stages(record)
        largest = sorted(logic, key=lambda stage: -stage[2])[:3]
        path_rows.append([rank, f"{record['slack']:+.2f}", record["start"], row[1],
                          f"{launch[1]} {launch[2]:.1f}" if launch else "port",
                          len(logic), f"{record['arrival']:.1f}", f"{record['required']:.1f}",
                          ", ".join(f"{cell} {delay:.1f}" for _, cell, delay in largest)])
    out.append(f"\nWORST {len(path_rows)} PATHS, ONE A ENDPOINT (ps; depth counts the cells after the "
               "launching register or port)")
    out.append(table(path_rows, ["#", "slack", "startpoint", "endpoint", "launch", "depth",
                                 "arrival", "required", "largest cell delays"]))

    # ports
    for port in PORTS:
        rows = read_tsv(arguments.study / f"port_{port}.tsv", ["slack", "endpoint", "capture"])
        if not rows:
            raise ReportError(f"port_{port}.tsv: no path from {port}")
        port_paths = read_paths(arguments.study / f"port_{port}.rpt")
        if len(port_paths) != 1 or port_paths[0]["start"] != port:
            raise ReportError(f"port_{port}.rpt: expected one path from {port}")
        families = {}
        for row in rows:
            family = families.setdefault(collapse(row[1]), [0, 0, None])
            family[0] += 1
            family[1] += row[0] < 0
            family[2] = row[0] if family[2] is None else min(family[2], row[0])
        family_rows = sorted(([name, count, failing, f"{slack:+.2f}"]
                              for name, (count, failing, slack) in families.items()),
                             key=lambda item: float(item[3]))
        worst_path = port_paths[0]
        if abs(worst_path["slack"] - min(row[0] for row in rows)) > 0.01:
            raise ReportError(f"port_{port}.rpt: worst path {worst_path['slack']}, the list has "
                              f"{min(row[0] for row in rows)}")
        _, logic = logic_stages(worst_path)
        out.append(f"\nPATHS FROM {port}: {len(rows)} endpoints, {sum(row[0] < 0 for row in rows)} "
                   f"failing, worst {worst_path['slack']:+.2f} ps to {worst_path['end']} "
                   f"(arrival {worst_path['arrival']:.1f}, required {worst_path['required']:.1f}, "
                   f"{len(logic)} cells)")
        out.append(table(family_rows, ["endpoint", "count", "failing", "worst ps"]))

    out.append("\nHold at FF was not timed. Both clocks keep their rising edge at 0 and scale together, "
               "so every hold check compares the same edges as at the signed-off period.")
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"speed_study_tables: {error}", file=sys.stderr)
        sys.exit(1)
