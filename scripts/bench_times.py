"""Cycles and processor seconds of the bench runs in sign-off's logs, at two periods."""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(\S+): (\d+) windows checked, .*, (\d+) cycles$")
CPU = re.compile(r"^- Verilator: cpu ([0-9.]+) s on \d+ threads?;")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
MUTANT_LIMIT = re.compile(r"^ulimit -S -t (\d+)$")
BENCH_LIMIT = re.compile(r'^\s+"([a-z_,]+)":\s+return (\d+);$')


def read_run(log):
    """Cycles, seconds and figures of one run; a run that did not pass stops the script."""
    lines = log.read_text(errors="replace").splitlines()
    passed = [line for line in lines if line.startswith("BENCH ")]
    if passed != ["BENCH PASS"]:
        sys.exit(f"{log}: the run did not pass ({passed[-1] if passed else 'no verdict'})")
    cycles = [int(match.group(3)) for match in map(SUMMARY.match, lines) if match]
    seconds = [float(match.group(1)) for match in map(CPU.match, lines) if match]
    if len(cycles) != 1 or len(seconds) != 1:
        sys.exit(f"{log}: expected one summary line and one processor time, found {len(cycles)} and {len(seconds)}")
    figures = {match.group(1): match.group(2) for match in map(FIGURE.match, lines) if match}
    return cycles[0], seconds[0], figures


def read_folder(folder, kind):
    """Runs of one sign-off output folder: kind 'bench' for RTL, 'final' or 'synth' for a netlist."""
    if kind == "bench":
        logs = sorted((folder / "bench").glob("run.*.log"))
        name_of = lambda log: log.name[len("run."):-len(".log")]
    else:
        logs = sorted((folder / "gatesim" / kind).glob("run.*.log"))
        name_of = lambda log: log.name[len("run."):].rsplit(".", 2)[0]
    if not logs:
        sys.exit(f"{folder}: no {kind} run logs")
    runs = {}
    for log in logs:
        runs.setdefault(name_of(log), []).append(read_run(log))
    return runs


def read_mutant_limits(folder):
    """The processor limit that the mutant check sets for each run, from its run scripts."""
    limits = {}
    for script in sorted((folder / "mutants" / "bench0").glob("*.sh")):
        found = [int(match.group(1)) for match in map(MUTANT_LIMIT.match, script.read_text().splitlines()) if match]
        if len(found) != 1:
            sys.exit(f"{script}: no processor limit")
        limits[script.name[:-len(".sh")]] = found[0]
    if not limits:
        sys.exit(f"{folder}: no mutant run scripts")
    return limits


def read_bench_limits(source):
    """The cycle limit of each run name in the bench's case table."""
    limits = {}
    for line in source.read_text().splitlines():
        match = BENCH_LIMIT.match(line)
        if match:
            limits[match.group(1)] = int(match.group(2))
    if not limits:
        sys.exit(f"{source}: no cycle limits found")
    return limits


def spread(values):
    return f"{statistics.median(values):.1f} ({min(values):.1f} to {max(values):.1f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", action="append", nargs="+", required=True, metavar=("LABEL", "FOLDER"),
                        help="a period's label and sign-off output folders; the first folder also holds gatesim")
    parser.add_argument("--long", type=Path, nargs="+", default=[],
                        help="folders of +long run logs (run.NAME.log); runs of other names are left out")
    parser.add_argument("--also", type=Path, nargs="+", default=[],
                        help="bench folders of other levels' benches whose runs of the same names count for the limit")
    parser.add_argument("--bench", type=Path, required=True, help="the bench source whose limits are compared")
    parser.add_argument("--mutants", type=Path, help="a sign-off output folder with the mutant check's run scripts")
    parser.add_argument("--margin", type=float, default=1.5, help="cycle limit over the longest correct run")
    arguments = parser.parse_args()

    periods = []
    for label, *folders in arguments.period:
        if not folders:
            sys.exit(f"period {label}: no folder")
        rtl = {}
        for folder in map(Path, folders):
            for name, runs in read_folder(folder, "bench").items():
                rtl.setdefault(name, []).extend(runs)
        gates = read_folder(Path(folders[0]), "final")
        periods.append((label, rtl, gates))

    names = sorted(periods[0][1])
    for label, rtl, gates in periods:
        if sorted(rtl) != names or sorted(gates) != names:
            sys.exit(f"period {label}: runs differ from {periods[0][0]}")

    # Longest passing run of each name over +long runs and the other benches.
    other_cycles = {}
    for folder in arguments.long + arguments.also:
        logs = sorted(folder.glob("run.*.log"))
        if not logs:
            sys.exit(f"{folder}: no run logs")
        for log in logs:
            name = log.name[len("run."):-len(".log")]
            if name in names:
                cycles, _, _ = read_run(log)
                other_cycles[name] = max(other_cycles.get(name, 0), cycles)
    long_cycles = {}
    for folder in arguments.long:
        for name in names:
            cycles, _, _ = read_run(folder / f"run.{name}.log")
            long_cycles[name] = max(long_cycles.get(name, 0), cycles)
    bench_limits = read_bench_limits(arguments.bench)
    mismatches = []
    mutant_limits = read_mutant_limits(arguments.mutants) if arguments.mutants else {}

    header = ["run"]
    for label, _, _ in periods:
        header += [f"cycles {label}", f"RTL s {label}", f"netlist s {label}"]
    header += ["longest +long", "limit", "RTL s at limit", "mutant limit s"]
    print(" | ".join(header))
    for name in names:
        row = [name]
        longest = 0
        slowest = 0.0
        for label, rtl, gates in periods:
            cycle_counts = {cycles for cycles, _, _ in rtl[name] + gates[name]}
            if len(cycle_counts) != 1:
                sys.exit(f"{name} at {label}: cycle counts differ between passes: {sorted(cycle_counts)}")
            cycles = cycle_counts.pop()
            rtl_seconds = [seconds for _, seconds, _ in rtl[name]]
            gate_seconds = [seconds for _, seconds, _ in gates[name]]
            row += [f"{cycles}", spread(rtl_seconds), spread(gate_seconds)]
            longest = max(longest, cycles)
            slowest = max(slowest, max(rtl_seconds) / cycles)
        longest = max(longest, other_cycles.get(name, 0))
        limit = int(math.ceil(arguments.margin * longest / 1000.0)) * 1000
        test = re.sub(r",seed=[0-9,]+$", "", name).replace("test=", "")
        if bench_limits.get(test) != limit:
            mismatches.append(f"{name}: the bench's limit is {bench_limits.get(test)}, the runs give {limit}")
        row += [f"{long_cycles.get(name, '-')}", f"{limit}", f"{slowest * limit:.1f}",
                f"{mutant_limits.get(name, '-')}"]
        print(" | ".join(row))

    for label, rtl, _ in periods:
        for name in names:
            figures = rtl[name][0][2]
            if "camera_round_trip_cycles" in figures:
                print(f"{label} {name}: " + ", ".join(f"{key} {value}" for key, value in sorted(figures.items())))

    if mismatches:
        sys.exit("\n".join(mismatches))
    print("every cycle limit of the bench follows from the runs")


if __name__ == "__main__":
    main()
