#!/usr/bin/env python3
"""Print the port budget table of both levels with the slack that flat timing gives at each group."""

import argparse
import os
import re
import sys

# group, level, ports, budget, source of the budget
GROUPS = [
    ("samples", "top", "``beam<n>_tag``, ``beam<n>_data`` in", "4.5 ns", "specification"),
    ("wx_in", "top", "``wx_in`` in", "5.0 ns", "specification"),
    ("wx_out", "top", "``wx_out`` out", "5.0 ns", "specification"),
    ("plot_out", "top", "``plot_valid``, ``plot_data`` out", "4.0 ns", "specification"),
    ("plot_ready", "top", "``plot_ready`` in", "4.0 ns", "specification"),
    ("ring_in", "top", "``ring_in_*`` in", "16.0 ns", "specification"),
    ("ring_out", "top", "``ring_out_*`` out", "16.0 ns", "specification"),
    ("scan_in", "top", "``scan_in`` in", "2.0 ns", "specification"),
    ("scan_out", "top", "``scan_out`` out", "2.0 ns", "specification"),
    ("smp", "partition", "``smp_tag``, ``smp_data`` in", "5.0 ns", "implementation plan"),
    ("det_credit", "partition", "``det_credit`` in", "7.0 ns", "implementation plan"),
    ("det_out", "partition", "``det_valid``, ``det_data`` out", "7.0 ns", "implementation plan"),
    ("bist_in", "partition", "``bist_start`` in", "7.0 ns", "implementation plan"),
    ("bist_out", "partition", "``bist_done``, ``bist_fail`` out", "7.0 ns", "implementation plan"),
    ("resets", "partition", "``rst_n``, ``ring_rst_n`` in", "3.0 ns, 12.0 ns", "implementation plan"),
    ("ring_in", "partition", "ring in", "30.0 ns", "implementation plan"),
    ("ring_out", "partition", "ring out", "30.0 ns", "implementation plan"),
    ("scan_in", "partition", "``scan_en``, ``scan_in`` in", "15.0 ns (shift), 4.0 ns", "implementation plan"),
    ("scan_out", "partition", "``scan_out`` out", "15.0 ns (shift), 4.0 ns", "implementation plan"),
]


def read_ports(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"PORT (\w+) +(\w+) +setup (\S+) hold (\S+)", line)
            if not match:
                raise SystemExit(f"unparsed line in {path}: {line.rstrip()}")
            level, group, setup, hold = match.groups()
            slacks[(level, group)] = (setup, hold)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat", help="the flat timing folder (build/checks/flat_timing)")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    corners = {}
    for corner in ("slow", "fast"):
        path = os.path.join(args.flat, args.mode, corner, "ports.rpt")
        if not os.path.exists(path):
            raise SystemExit(f"missing {path}")
        corners[corner] = read_ports(path)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("level", "ports", "budget", "from", "setup slow", "hold slow", "setup fast", "hold fast"):
        print(f"   {'*' if heading == 'level' else ' '} - {heading}")
    missing = 0
    for group, level, ports, budget, source in GROUPS:
        row = [level, ports, budget, source]
        for corner in ("slow", "fast"):
            setup, hold = corners[corner].get((level, group), ("missing", "missing"))
            missing += (setup == "missing")
            row += [value if value in ("none", "missing") else f"{value} ns" for value in (setup, hold)]
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
