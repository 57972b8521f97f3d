#!/usr/bin/env python3
"""Writes the [frozen] table of an ECO's sign-off configuration from the ECO stage's cell list.

The except list names the cells that the ECO removed and the new registers,
which join the clock tree; everything else of the start database is held.
With --check the table in the configuration must equal the one written.
"""

import argparse
import sys


def frozen_table(cells_path, start, registers):
    removed = []
    added = []
    with open(cells_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "removed" and len(words) == 2:
                removed.append(words[1])
            elif words[0] == "added" and len(words) == 3:
                added.append((words[1], words[2]))
            elif words[0] == "routed" and len(words) == 2:
                continue
            else:
                raise SystemExit(f"{cells_path}:{number}: cannot read '{line.strip()}'")
    def plain(name):
        return name.replace("\\[", "[").replace("\\]", "]")

    new_registers = sorted(name for name, master in added if master.startswith("SDF") and plain(name) in registers)
    missing = sorted(set(registers) - set(plain(name) for name in new_registers))
    if missing:
        raise SystemExit(f"new registers of the patch not added by the ECO stage: {', '.join(missing)}")
    names = sorted(removed) + new_registers
    lines = [
        "# written by scripts/eco_frozen.py from the ECO stage's cell list: the cells that the",
        f"# patch removed ({len(removed)}) and its new registers ({len(new_registers)}), which join the clock tree",
        "[frozen]",
        f'start = "{start}"',
        'keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]',
        "except = [",
    ]
    for name in names:
        lines.append('  "' + name.replace("\\", "\\\\") + '",')
    lines.append("]")
    lines.append('reason = "the gates and repeaters of the changed cones that the patch leaves without loads are removed, '
                 'and the new registers of the patch join the clock tree at existing leaf nets"')
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell list of the ECO stage")
    parser.add_argument("--patch-registers", required=True, help="file of the patch's new registers, one a line")
    parser.add_argument("--start", required=True)
    parser.add_argument("--check", help="configuration whose [frozen] table must equal the written one")
    args = parser.parse_args()

    with open(args.patch_registers) as handle:
        registers = [line.strip() for line in handle if line.strip()]
    table = frozen_table(args.cells, args.start, registers)
    if not args.check:
        sys.stdout.write(table)
        return
    with open(args.check) as handle:
        text = handle.read()
    marker = "# written by scripts/eco_frozen.py"
    if marker not in text:
        raise SystemExit(f"{args.check} has no [frozen] table written by scripts/eco_frozen.py")
    committed = text[text.index(marker):]
    end = committed.find("\nreason = ")
    committed = committed[:committed.index("\n", end + 1) + 1] if end >= 0 else committed
    if committed != table:
        print(f"the [frozen] table of {args.check} differs from the ECO stage's cell list {args.cells}")
        sys.exit(1)
    print(f"the [frozen] table of {args.check} matches {args.cells}")


if __name__ == "__main__":
    main()
