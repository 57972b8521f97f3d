#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("trace", help="cycle, scan_out and scan_in bits a line, from tb/amv_scan_tb.sv")
parser.add_argument("--chains", required=True, help="chain report of the stitching step")
parser.add_argument("--clock", default="all", help="the clock that ran, or all")
parser.add_argument("--count", type=int, default=16, help="number of chains")
parser.add_argument("--window", type=int, default=64, help="fewest cycles compared after the first bit arrives")
parser.add_argument("--netlist", help="netlist whose scan flops must all be in the chains")
parser.add_argument("--summary")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def stop():
    print(f"scan shift check: {len(failures)} failures")
    sys.exit(1)


# chain report
chain_line = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$")
chains = {}
with open(args.chains) as handle:
    for number, line in enumerate(handle, 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = chain_line.match(line)
        if not match:
            fail(f"{args.chains}:{number}: cannot read '{line}'")
            continue
        index = int(match.group(1))
        if index in chains:
            fail(f"{args.chains}:{number}: chain {index} listed twice")
        chains[index] = {"clock": match.group(2), "length": int(match.group(3)),
                         "first": match.group(4), "last": match.group(5)}
if sorted(chains) != list(range(args.count)):
    fail(f"the report lists chains {sorted(chains)}, expected 0 to {args.count - 1}")
if failures:
    stop()

# every scan flop in some chain; unused spare flops for metal-only ECOs have their
# clock on a tie cell and are on none, while a spare flop that an ECO clocks counts
if args.netlist and args.clock == "all":
    with open(args.netlist) as handle:
        text = handle.read()
    instances = re.findall(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    tie_nets = set(re.findall(r"^\s*TIE(?:LO|HI)\w*\s+\S+\s*\(\s*\.[LH]\(\s*(\S+?)\s*\)", text, re.M))
    spares = 0
    for name, pins in instances:
        clock = re.search(r"\.CLK\(\s*(\S+?)\s*\)", pins)
        if re.fullmatch(r"spare_\d{3}_\d+", name) and clock and clock.group(1) in tie_nets:
            spares += 1
    flops = len(instances) - spares
    listed = sum(chain["length"] for chain in chains.values())
    if flops != listed:
        fail(f"the netlist holds {flops} scan flops, the chains {listed}")

# trace
trace_line = re.compile(r"^(\d+) ([01xz]+) ([01xz]+)$")
outputs = ["" for _ in range(args.count)]
inputs = ["" for _ in range(args.count)]
cycles = 0
with open(args.trace) as handle:
    for number, line in enumerate(handle, 1):
        match = trace_line.match(line.strip())
        if not match or int(match.group(1)) != cycles \
                or len(match.group(2)) != args.count or len(match.group(3)) != args.count:
            fail(f"{args.trace}:{number}: cannot read '{line.strip()}'")
            stop()
        if set(match.group(3)) - {"0", "1"}:
            fail(f"{args.trace}:{number}: scan_in is not driven")
            stop()
        for chain in range(args.count):
            outputs[chain] += match.group(2)[chain]
            inputs[chain] += match.group(3)[chain]
        cycles += 1

longest = max(chain["length"] for chain in chains.values())
if cycles < longest + args.window:
    fail(f"the trace holds {cycles} cycles, the longest chain needs {longest + args.window}")
    stop()

flip = str.maketrans("01", "10")


# delay and polarity from scan_in to scan_out over the rest of the trace
def follows(output, source):
    inverted = source.translate(flip)
    for delay in range(1, cycles - args.window + 1):
        tail = output[delay:]
        if tail == source[:cycles - delay]:
            return delay, False
        if tail == inverted[:cycles - delay]:
            return delay, True
    return None


rows = []
for index in range(args.count):
    chain = chains[index]
    length = chain["length"]
    found = follows(outputs[index], inputs[index])

    # chains of the clocks that were held must not move
    if args.clock not in ("all", chain["clock"]):
        if found is None:
            rows.append((index, chain["clock"], length, "-", "-", "held"))
        else:
            fail(f"chain {index} ({chain['clock']}): scan_out[{index}] follows scan_in[{index}] after {found[0]} flops"
                 f" with only {args.clock} running")
            rows.append((index, chain["clock"], length, found[0], "-", "miss"))
        continue

    unknown = sum(1 for bit in outputs[index][length:] if bit not in "01")
    if found is None:
        others = [other for other in range(args.count) if other != index and follows(outputs[index], inputs[other])]
        where = f", but follows scan_in{others}" if others else ""
        fail(f"chain {index} ({chain['clock']}): scan_out[{index}] never follows scan_in[{index}]"
             f" ({unknown} of {cycles - length} bits unknown after the first {length} cycles){where}")
        rows.append((index, chain["clock"], length, "-", "-", "miss"))
        continue
    delay, inverted = found
    expect_inverted = delay % 2 == 1
    result = "ok"
    if delay != length:
        fail(f"chain {index} ({chain['clock']}): scan_out[{index}] follows scan_in[{index}] after {delay} flops,"
             f" the report gives {length}")
        result = "miss"
    if inverted != expect_inverted:
        fail(f"chain {index} ({chain['clock']}): data leaves {'inverted' if inverted else 'true'}"
             f" after {delay} flops, expected {'inverted' if expect_inverted else 'true'}")
        result = "miss"
    rows.append((index, chain["clock"], length, delay, "inverted" if inverted else "true", result))

lines = [f"{'chain':>5} {'clock':8} {'reported':>8} {'measured':>8} {'output':8} result"]
lines += [f"{index:>5} {clock:8} {length:>8} {delay:>8} {polarity:8} {result}"
          for index, clock, length, delay, polarity, result in rows]
lines.append(f"{cycles} shift cycles, clocks running: {args.clock}")
if args.netlist and args.clock == "all":
    lines.append(f"{flops} scan flops in the netlist, {spares} unused spare flops left out")
print("\n".join(lines))
if args.summary:
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")

if failures:
    stop()
if args.clock == "all":
    print(f"scan shift check: {args.count} chains shift with the reported length and polarity")
else:
    print(f"scan shift check: the chains of {args.clock} shift alone, the others hold")
