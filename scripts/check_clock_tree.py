#!/usr/bin/env python3
import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="clock tree reports, one a mode and corner")
parser.add_argument("--max-slew", type=float, default=60.0, help="ps, at every tree pin at the slow corner")
parser.add_argument("--max-skew", type=float, default=80.0, help="ps, core_clk registers and macro clock pins")
parser.add_argument("--max-insertion", action="append", default=[], metavar="CLOCK=PS")
parser.add_argument("--skew-clock", default="core_clk")
parser.add_argument("--summary")
args = parser.parse_args()

insertion_limits = {}
for entry in args.max_insertion:
    clock, _, limit = entry.partition("=")
    insertion_limits[clock] = float(limit)

failures = []
lines_out = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


seen_slow = False
for path in args.reports:
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
        continue
    if not text or not text[0].startswith("corner "):
        fail("%s: no corner line" % path)
        continue
    if text[-1] != "end":
        fail("%s: report ends early" % path)
        continue
    _, corner, _, mode = text[0].split()
    slews = []
    sinks = collections.defaultdict(list)
    for number, line in enumerate(text[1:-1], start=2):
        fields = line.split()
        try:
            if fields[0] == "slew" and len(fields) == 5:
                slews.append((float(fields[3]), fields[1], fields[2], fields[4]))
            elif fields[0] == "sink" and len(fields) == 6:
                early, late = float(fields[3]), float(fields[4])
                sinks[fields[1]].append(((early + late) / 2, late, fields[2], fields[5]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail("%s:%d: cannot read '%s'" % (path, number, line))
    if not slews or not sinks:
        fail("%s: no clock tree pins" % path)
        continue
    label = "%s/%s" % (mode, corner)

    # slew at every pin of the trees
    worst = max(slews)
    over = [entry for entry in slews if entry[0] > args.max_slew]
    lines_out.append("clock_slew_ps %s %.1f %s (%d pins, %d over %g)" % (label, worst[0], worst[2], len(slews), len(over), args.max_slew))
    if corner == "slow":
        seen_slow = True
        for slew, clock, pin, kind in sorted(over, reverse=True)[:10]:
            fail("%s: slew %.1f ps at %s (%s, %s) over %g ps" % (label, slew, pin, kind, clock, args.max_slew))
        if len(over) > 10:
            fail("%s: %d more tree pins over %g ps" % (label, len(over) - 10, args.max_slew))

    # skew and insertion delay, functional mode
    if mode != "func":
        continue
    for clock, entries in sorted(sinks.items()):
        middle = [entry[0] for entry in entries]
        skew = max(middle) - min(middle)
        latest = max(entries, key=lambda entry: entry[1])
        earliest = min(entries)
        registers = [entry[0] for entry in entries if entry[3] == "register"]
        macros = [entry[0] for entry in entries if entry[3] == "macro"]
        lines_out.append("clock_skew_ps %s %s %.1f (earliest %s, registers %.1f to %.1f, macros %s)" % (
            label, clock, skew, earliest[2], min(registers), max(registers),
            "%.1f to %.1f" % (min(macros), max(macros)) if macros else "none"))
        lines_out.append("clock_insertion_ps %s %s %.1f (%s), mean %.1f" % (
            label, clock, latest[1], latest[2], sum(middle) / len(middle)))
        if clock == args.skew_clock and skew > args.max_skew:
            fail("%s: %s skew %.1f ps over %g ps (%s at %.1f, registers up to %.1f)" % (
                label, clock, skew, args.max_skew, earliest[2], earliest[0], max(registers)))
        if clock in insertion_limits and latest[1] > insertion_limits[clock]:
            fail("%s: %s insertion delay %.1f ps at %s over %g ps" % (
                label, clock, latest[1], latest[2], insertion_limits[clock]))

if not seen_slow:
    fail("no report at the slow corner")
for clock in insertion_limits:
    if not any((" %s " % clock) in line for line in lines_out if line.startswith("clock_insertion_ps")):
        fail("no functional report has %s" % clock)

for line in lines_out:
    print(line)
if args.summary:
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines_out + ["FAIL " + message for message in failures]) + "\n")
if failures:
    print("clock tree check: %d failures" % len(failures))
    sys.exit(1)
print("clock tree check: pass")
