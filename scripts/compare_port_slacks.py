#!/usr/bin/env python3
import argparse
import sys


def read_slacks(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ValueError(f"{path}: empty")
    head = lines[0].split()
    if len(head) != 9 or head[0] != "slacks" or head[1::2][:4] != ["mode", "corner", "constraints", "design"]:
        raise ValueError(f"{path}: first line is not a slack report header: {lines[0]}")
    info = dict(zip(head[1::2], head[2::2]))
    ports = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 11 or fields[0] != "port" or fields[3] != "setup" or fields[7] != "hold":
            raise ValueError(f"{path}:{number}: can't read: {line}")
        name, direction = fields[1], fields[2]
        checks = {}
        for check, (clock, slack, credit) in (("setup", fields[4:7]), ("hold", fields[8:11])):
            if clock == "-":
                continue
            checks[check] = (clock, float(slack), float(credit))
        ports[name] = (direction, checks)
    if not ports:
        raise ValueError(f"{path}: no ports")
    return info, ports


def compare(rule, tolerance, reference_path, candidate_path):
    """Table rows, failures and credit spreads of one mode and corner."""
    reference_info, reference = read_slacks(reference_path)
    candidate_info, candidate = read_slacks(candidate_path)
    for key in ("mode", "corner"):
        if reference_info[key] != candidate_info[key]:
            raise ValueError(f"{reference_path} and {candidate_path} differ in {key}")
    where = f"{reference_info['mode']} {reference_info['corner']}"
    failures = []

    # An output under the hand-off SDC gets the least reconvergence credit of its clock's
    # setup paths, so it may be lower than under the project constraints by the spread of
    # that credit, or by its own credit less the least where its path starts at another
    # register (a hold path from a reset synchronizer behind a gated output).
    # The view folds the clock latency into its checks, so bounds that ignore it are only listed.
    credits = {}
    for direction, checks in reference.values():
        if direction == "output" and "setup" in checks and checks["setup"][0] != "none":
            clock, _, credit = checks["setup"]
            credits.setdefault(clock, []).append(credit)
    spread = {clock: max(values) - min(values) for clock, values in credits.items()}
    least = {clock: min(values) for clock, values in credits.items()}

    groups = {}
    for name in sorted(set(reference) | set(candidate)):
        if name not in reference or name not in candidate:
            failures.append(f"FAIL {where}: port {name} is missing from "
                            f"{candidate_path if name not in candidate else reference_path}")
            continue
        direction, reference_checks = reference[name]
        for check in ("setup", "hold"):
            ours = reference_checks.get(check)
            theirs = candidate[name][1].get(check)
            if ours is None and theirs is None:
                continue
            clock = (ours or theirs)[0]
            group = groups.setdefault((direction, clock, check), {"reference": [], "candidate": [], "deltas": []})
            if ours is None or theirs is None:
                missing = candidate_path if theirs is None else reference_path
                if rule == "view" and clock == "none":
                    continue
                failures.append(f"FAIL {check} {name} ({direction}, {clock}): no path in {missing}")
                continue
            if ours[0] != theirs[0]:
                failures.append(f"FAIL {check} {name} ({direction}): clock {ours[0]} against {theirs[0]}")
                continue
            group["reference"].append(ours[1])
            group["candidate"].append(theirs[1])
            delta = theirs[1] - ours[1]
            group["deltas"].append(delta)
            low, high = -tolerance, tolerance
            if rule == "sdc" and direction == "output" and clock != "none":
                loss = max(spread.get(clock, 0.0), ours[2] - least.get(clock, ours[2]))
                low = -loss - tolerance
            if rule == "view" and clock == "none":
                continue
            if not low <= delta <= high:
                failures.append(f"FAIL {check} {name} ({direction}, {clock}): {theirs[1]:.3f} ps against "
                                f"{ours[1]:.3f} ps, off by {delta:+.3f} ps, allowed {low:+.3f} to {high:+.3f}")

    rows = []
    for (direction, clock, check), group in sorted(groups.items()):
        if not group["candidate"] and group["reference"]:
            failures.append(f"FAIL {check} {direction}s on {clock}: no path in {candidate_path}")
        if not group["deltas"]:
            rows.append((where, direction, clock, check, len(group["reference"]), None, None, None, None))
            continue
        note = "listed only" if rule == "view" and clock == "none" else ""
        rows.append((where, direction, clock, check, len(group["deltas"]), min(group["reference"]),
                     min(group["candidate"]), (min(group["deltas"]), max(group["deltas"])), note))
    if rule == "view" and not any(clock != "none" for _, clock, _ in groups):
        failures.append(f"FAIL {where}: no clocked port path in {reference_path}")
    return rows, failures, spread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=("sdc", "view"), required=True,
                        help="sdc: project constraints against the hand-off SDC on the routed design; "
                             "view: the routed design against the Liberty view, both under the hand-off SDC")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("REFERENCE", "CANDIDATE"))
    parser.add_argument("--summary", help="also write the table here")
    args = parser.parse_args()

    lines = [f"{'mode corner':14} {'ports':8} {'clock':9} {'check':6} {'count':>5} {'reference':>10} "
             f"{'candidate':>10} {'worst diff':>10} {'port diff from':>15} {'to':>8}"]
    failures = []
    for reference_path, candidate_path in args.pair:
        try:
            rows, found, spread = compare(args.rule, args.tolerance, reference_path, candidate_path)
        except (OSError, ValueError) as error:
            failures.append(f"FAIL {error}")
            continue
        failures += found
        for where, direction, clock, check, count, ours, theirs, deltas, note in rows:
            if deltas is None:
                lines.append(f"{where:14} {direction + 's':8} {clock:9} {check:6} {count:5} no path compared")
                continue
            lines.append(f"{where:14} {direction + 's':8} {clock:9} {check:6} {count:5} {ours:10.3f} {theirs:10.3f} "
                         f"{theirs - ours:+10.3f} {deltas[0]:+15.3f} {deltas[1]:+8.3f} {note}".rstrip())
        if args.rule == "sdc":
            for clock, value in sorted(spread.items()):
                lines.append(f"{where:14} credit spread over {clock} outputs {value:.3f} ps")
    text = "\n".join(lines + failures) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    if failures:
        print(f"{len(failures)} failures, tolerance {args.tolerance} ps")
        return 1
    print(f"every port within its allowance, tolerance {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
