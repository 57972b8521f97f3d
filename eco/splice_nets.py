#!/usr/bin/env python3
"""Put the wiring of the re-routed nets into the patched DEF, every other line kept."""

import argparse
import sys


def net_entries(lines):
    """Entries of the NETS section, by net name: (first line, last line)."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if start is None and stripped.startswith("- "):
            start = index
            name = stripped.split()[1].replace("\\", "")
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index)
            start = None
    if not inside:
        raise SystemExit("splice_nets: no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            raise SystemExit(f"splice_nets: net {name} is missing from a DEF")
        first, last = routed_entries[name]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            raise SystemExit(f"splice_nets: net {name} has no wiring in {args.routed}")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], entry)

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice_nets: {len(replacements)} nets spliced into {args.out}")


if __name__ == "__main__":
    sys.exit(main())
