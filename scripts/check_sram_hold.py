#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report of scripts/sram_hold.tcl")
parser.add_argument("--min-slack", type=float, required=True, help="ps")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    sys.exit("FAIL cannot read %s: %s" % (args.report, error))

# the first path of the report is the worst
header = re.match(r"SRAM input hold at the fast corner, (\d+) pins", lines[0]) if lines else None
if not header:
    print("FAIL %s has no header line" % args.report)
    sys.exit(1)
slack = None
endpoint = None
for line in lines[1:]:
    match = re.match(r"^Endpoint: (\S+)", line)
    if match and endpoint is None:
        endpoint = match.group(1)
    match = re.match(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", line)
    if match:
        slack = float(match.group(1))
        break
if slack is None:
    print("FAIL %s gives no slack" % args.report)
    sys.exit(1)
if slack < args.min_slack:
    print("FAIL SRAM input hold %.2f ps at %s, below %.2f ps" % (slack, endpoint, args.min_slack))
    sys.exit(1)
print("SRAM input hold %.2f ps at %s over %s pins, limit %.2f ps" % (slack, endpoint, header.group(1), args.min_slack))
