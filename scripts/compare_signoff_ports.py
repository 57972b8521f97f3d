#!/usr/bin/env python3
import argparse
import os
import sys

INTERFACES = ("ci_", "fo_", "axi_", "byp_in_", "byp_out_", "scan_")


def interface(port):
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return prefix.rstrip("_")
    return "other"


def read_ports(path):
    """Worst setup and hold slack of each port, as start of an input path or end of an output path."""
    directions = {}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                    raise ValueError(f"{path}:{number}: can't read: {line.strip()}")
                directions[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise ValueError(f"{path}:{number}: can't read: {line.strip()}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ValueError(f"{path}:{number}: can't read: {line.strip()}") from None
                rows.append((fields[1], slack, fields[5], fields[6]))
    if not directions or not rows:
        raise ValueError(f"{path}: no ports or no slacks")
    worst = {}
    for side, slack, end, start in rows:
        check = "setup" if side == "max" else "hold"
        for port, direction in ((end, "output"), (start, "input")):
            if directions.get(port) == direction:
                key = (port, check)
                worst[key] = min(worst.get(key, slack), slack)
    return directions, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--project", required=True, help="timing folder of the run under the project constraints")
    parser.add_argument("--handoff", required=True, help="timing folder of the run under the hand-off SDC")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = ["mode corner interface direction check ports min_ps max_ps (project less hand-off)"]
    failures = []
    extreme_lines = []
    compared = 0
    for mode in args.modes:
        for corner in args.corners:
            project_tsv = os.path.join(args.project, mode, corner, "sta.tsv")
            handoff_tsv = os.path.join(args.handoff, mode, corner, "sta.tsv")
            missing = [path for path in (project_tsv, handoff_tsv) if not os.path.isfile(path)]
            for path in missing:
                failures.append(f"FAIL {mode} {corner}: {path} is missing")
            if missing:
                continue
            directions, project = read_ports(project_tsv)
            _, handoff = read_ports(handoff_tsv)
            groups = {}
            extremes = []
            for key in sorted(set(project) | set(handoff)):
                port, check = key
                if key not in project or key not in handoff:
                    failures.append(f"FAIL {mode} {corner}: {port} {check} is timed under one SDC only")
                    continue
                difference = (project[key] - handoff[key]) * 1000.0
                direction = directions[port]
                groups.setdefault((interface(port), direction, check), []).append(difference)
                extremes.append((difference, port, check))
                # the hand-off SDC may be stricter at an output, never looser, and must agree at an input
                if direction == "input" and abs(difference) > args.tolerance:
                    failures.append(f"FAIL {mode} {corner}: input {port} {check} differs by {difference:.1f} ps")
                if direction == "output" and difference < -args.tolerance:
                    failures.append(f"FAIL {mode} {corner}: output {port} {check} has {-difference:.1f} ps more slack under the hand-off SDC")
                compared += 1
            for (name, direction, check), values in sorted(groups.items()):
                lines.append(f"{mode} {corner} {name} {direction} {check} {len(values)} {min(values):.1f} {max(values):.1f}")
            # a negative difference means more slack under the hand-off SDC, so it is the looser there
            if extremes:
                loosest, strictest = min(extremes), max(extremes)
                extreme_lines.append(f"{mode} {corner} loosest {loosest[1]} {loosest[2]} {loosest[0]:+.3f} ps, "
                                     f"strictest {strictest[1]} {strictest[2]} {strictest[0]:+.3f} ps")
    if compared == 0 and not failures:
        failures.append("FAIL: no port was compared")
    lines.extend(extreme_lines)
    lines.extend(failures)
    lines.append(f"{compared} port checks compared, {len(failures)} failed")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
