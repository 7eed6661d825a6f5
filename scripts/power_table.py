#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
GATE_CELL = "sg13g2_slgcp_1"
MEMORY_PREFIX = "RM_IHPSG13_"
LIBRARY_PREFIX = "sg13g2_"
KINDS = ("clock tree buffers", "clock gates", "flip-flops and latches", "memories", "partitions", "other logic")
SHARED_CLOCK = "clock tree, shared"
LOCKUP = "scan lockup latches"
SHARED_LOGIC = "logic, shared"


def fail(path, line, message):
    raise SystemExit(f"{path}:{line}: {message}" if line else f"{path}: {message}")


def lines_of(path):
    if not path.is_file():
        fail(path, 0, "missing file")
    return path.read_text().splitlines()


def read_instances(path):
    lines = lines_of(path)
    header = lines[0].split("\t") if lines else []
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(path, 1, f"missing column {', '.join(missing)}")
    cell_index = header.index("cell")
    total_index = header.index("total_w")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(path, number, f"{len(fields)} fields, the header has {len(header)}")
        try:
            watts = float(fields[total_index])
        except ValueError:
            fail(path, number, f"total_w is not a number: {fields[total_index]!r}")
        rows[fields[0]] = (fields[cell_index], watts)
    return rows


def read_groups(path):
    groups = defaultdict(set)
    finished = False
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[1]].add(words[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        # tool messages and their continuation lines
        elif (words and words[0] == "CLOCK") or re.match(r"\[(INFO|WARNING) ", line) or line.startswith(" "):
            continue
        else:
            fail(path, number, f"unparsed line: {line}")
    if not finished:
        fail(path, 0, "the clock query did not finish")
    return groups["clock"], groups["sequential"]


def read_activity(path):
    duty = {}
    for number, line in enumerate(lines_of(path), 1):
        # the loop that applies the table closes the file
        if line.startswith("foreach"):
            break
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            fail(path, number, f"unparsed line: {line}")
        try:
            duty[re.sub(r"\\(.)", r"\1", match[1])] = float(match[3])
        except ValueError:
            fail(path, number, f"duty is not a number: {match[3]!r}")
    return duty


def read_netlist(path):
    cells = {}
    nets = defaultdict(list)
    pins = defaultdict(list)
    text = "\n".join(lines_of(path))
    for statement in text.split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("", "module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = re.fullmatch(r"(\S+)\s+\\?(\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            line = text[:text.find(statement)].count("\n") + 1
            fail(path, line, f"unparsed statement: {statement.splitlines()[0]}")
        cell, name, body = match.groups()
        name = name.replace("\\", "")
        cells[name] = cell
        for pin, connected in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            for net in connected.strip("{} \n").split(","):
                net = net.strip().lstrip("\\").strip()
                if net:
                    nets[net].append((name, pin))
                    pins[name].append((pin, net))
    return cells, nets, pins


def read_report(path):
    try:
        report = json.loads("\n".join(lines_of(path)))
        return report, float(report["figures"]["power_mw"]), report["top"]
    except (ValueError, KeyError, TypeError) as error:
        fail(path, 0, f"no figure power_mw or no top ({error})")


def partition_power(report_path, report, power_mw, partitions, listed_mw):
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    stated = {}
    for note in notes:
        match = re.fullmatch(r"each (\S+) counts with the (\S+) mW of its own run", note)
        if match:
            stated[match[1]] = match[2]
    # without a passing run of its own a partition counts with its Liberty's power, which is none
    unstated = {cell for cell in partitions.values() if cell not in stated}
    for cell in unstated:
        if f"the power of {cell} is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates" not in notes:
            fail(report_path, 0, f"no note gives the power of {cell} from its own run")
    # the rest of the figure is then the configuration's power.macro_mw, shared by the copies
    if unstated:
        if len(set(partitions.values())) != 1 or stated:
            fail(report_path, 0, "partitions of several kinds, some without their own run's power")
        added = max(0.0, power_mw - listed_mw)
        print(f"note: the partitions ({', '.join(sorted(unstated))}) count with {added / len(partitions):.3f} mW each"
              " from the configuration, not from their own runs")
        return {name: added / len(partitions) for name in partitions}
    expected = 0.0
    tolerance = 0.0
    for name, cell in partitions.items():
        if cell not in stated:
            fail(report_path, 0, f"no note gives the power of {cell} from its own run")
        expected += float(stated[cell])
        decimals = len(stated[cell].partition(".")[2])
        tolerance += 0.5 * 10 ** -decimals
    added = power_mw - listed_mw
    # the notes are rounded, so they check the added power, and the figure gives it exactly
    if abs(added - expected) > tolerance + 0.01:
        fail(report_path, 0, f"power_mw exceeds the instances by {added:.3f} mW, and the partitions' own runs give {expected:.3f} mW")
    return {name: added * float(stated[cell]) / expected for name, cell in partitions.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="a sign-off output folder")
    parser.add_argument("--format", choices=("text", "rst"), default="text")
    args = parser.parse_args()
    folder = args.folder

    report_path = folder / "report.json"
    report, power_mw, top = read_report(report_path)
    instances = read_instances(folder / "power/instances.tsv")
    clock, sequential = read_groups(folder / "power/clocks.log")
    duty = read_activity(folder / "activity/activity.tcl")
    cells, nets, pins = read_netlist(folder / "layout/final.v")

    for name in clock | sequential:
        if name not in instances:
            fail(folder / "power/clocks.log", 0, f"{name} is not a row of instances.tsv")

    for name, cell in cells.items():
        if name not in instances and cell.startswith((LIBRARY_PREFIX, MEMORY_PREFIX)):
            fail(folder / "power/instances.tsv", 0, f"no row for {name} of layout/final.v")

    # power in milliwatts
    milliwatts = {name: watts * 1e3 for name, (cell, watts) in instances.items()}
    cells = {name: instances[name][0] for name in instances} | cells
    partitions = {name: cell for name, cell in cells.items() if not cell.startswith((LIBRARY_PREFIX, MEMORY_PREFIX))}
    if partitions:
        for name, added in partition_power(report_path, report, power_mw, partitions, sum(milliwatts.values())).items():
            milliwatts[name] = milliwatts.get(name, 0.0) + added
    total = sum(milliwatts.values())
    if abs(total - power_mw) > 0.01:
        fail(folder / "power/instances.tsv", 0, f"instances add up to {total:.3f} mW, report.json gives {power_mw:.3f} mW")

    def kind(name):
        cell = cells[name]
        if cell == GATE_CELL:
            return "clock gates"
        if cell.startswith(MEMORY_PREFIX):
            return "memories"
        if name in partitions:
            return "partitions"
        if name in clock:
            return "clock tree buffers"
        if name in sequential:
            return "flip-flops and latches"
        return "other logic"

    kinds = {name: kind(name) for name in milliwatts}
    registered = {name for name in milliwatts if kinds[name] in ("flip-flops and latches", "memories", "partitions")}

    def unit_by_name(name):
        first = name.split(".")[0]
        if first.startswith("u_"):
            return first
        if name in registered:
            return LOCKUP if first.startswith("scan_lockup") else f"{top} registers"
        return None

    def driven(name):
        return [sink for pin, net in pins[name] if pin in OUTPUT_PINS
                for sink, sink_pin in nets[net] if sink != name and sink_pin not in OUTPUT_PINS]

    clocked_units = {}

    def clocked(name):
        if name not in clocked_units:
            found = set()
            for sink in driven(name):
                if sink in clock:
                    found |= clocked(sink)
                elif sink in registered:
                    found.add(unit_by_name(sink))
            clocked_units[name] = found
        return clocked_units[name]

    logic_units = {}

    def fed(name):
        if name not in logic_units:
            found = set()
            for sink in driven(name):
                unit = unit_of(sink)
                if unit is None:
                    found |= fed(sink)
                elif unit not in (SHARED_CLOCK, SHARED_LOGIC):
                    found.add(unit)
            logic_units[name] = found
        return logic_units[name]

    def clock_unit(name):
        # a lockup latch joins a chain across units, so it does not make its clock shared
        found = clocked(name) - {LOCKUP} or clocked(name)
        return min(found) if len(found) == 1 else SHARED_CLOCK

    def unit_of(name):
        if name in clock and kinds[name] != "clock gates":
            return clock_unit(name)
        unit = unit_by_name(name)
        if unit or name not in clock:
            return unit
        return clock_unit(name)

    # deep adder chains
    sys.setrecursionlimit(100000)
    units = {}
    for name in milliwatts:
        unit = unit_of(name)
        if unit is None:
            found = fed(name)
            unit = min(found) if len(found) == 1 else SHARED_LOGIC
        units[name] = unit

    # flops behind each gate
    gate_of = {}
    for gate in (name for name in milliwatts if kinds[name] == "clock gates"):
        stack = [gate]
        while stack:
            for sink in driven(stack.pop()):
                if kinds.get(sink) == "flip-flops and latches":
                    gate_of[sink] = gate
                elif sink in clock and kinds[sink] != "clock gates":
                    stack.append(sink)

    by_kind = defaultdict(float)
    for name, value in milliwatts.items():
        by_kind[kinds[name]] += value
    rows = [[label, f"{by_kind[label]:.3f}", f"{100 * by_kind[label] / total:.1f}"] for label in KINDS]
    rows.append(["total", f"{total:.3f}", "100.0"])
    show(args.format, f"Power of {top} by kind", ["kind", "mW", "share %"], rows)

    parts = (("flip-flops and latches",), ("clock tree buffers",), ("clock gates",), ("other logic",), ("memories", "partitions"))
    by_unit = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(int)
    for name, value in milliwatts.items():
        by_unit[units[name]][kinds[name]] += value
        flops[units[name]] += kinds[name] == "flip-flops and latches"
    by_unit["total"] = by_kind
    flops["total"] = sum(flops.values())
    ordered = sorted(by_unit, key=lambda unit: (unit == "total", unit in (SHARED_CLOCK, SHARED_LOGIC), -sum(by_unit[unit].values())))
    rows = [[unit, str(flops[unit])] + [f"{sum(by_unit[unit][label] for label in part):.3f}" for part in parts]
            + [f"{sum(by_unit[unit].values()):.3f}"] for unit in ordered]
    show(args.format, f"Power of {top} by unit", ["unit", "flops", "flops mW", "clock buffers mW", "clock gates mW", "logic mW", "macros mW", "total mW"], rows)

    activity = defaultdict(lambda: [0, 0.0, 0])
    for name in milliwatts:
        if kinds[name] != "flip-flops and latches":
            continue
        row = activity[units[name]]
        if name in gate_of:
            key = f"{gate_of[name]}.GATE"
            if key not in duty:
                fail(folder / "activity/activity.tcl", 0, f"no activity for {key}")
            row[0] += 1
            row[1] += duty[key]
        else:
            row[2] += 1
    rows = []
    for unit in sorted(activity, key=lambda unit: -sum(activity[unit][0::2])):
        gated, open_sum, ungated = activity[unit]
        rows.append([unit, str(gated), f"{100 * open_sum / gated:.1f}" if gated else "", str(ungated)])
    gated = sum(row[0] for row in activity.values())
    open_sum = sum(row[1] for row in activity.values())
    rows.append(["total", str(gated), f"{100 * open_sum / gated:.1f}" if gated else "", str(sum(row[2] for row in activity.values()))])
    show(args.format, f"Clock gate activity of {top} by unit", ["unit", "gated flops", "gate open %", "flops without a gate"], rows,
         "A flop without a clock gate is counted as loading in every cycle of its clock.")
    return 0


def show(form, title, headings, rows, note=None):
    if form == "rst":
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        for number, row in enumerate([headings] + rows):
            for index, cell in enumerate(row):
                if number and index == 0:
                    cell = re.sub(r"\b(\w+_\w+)\b", r"``\1``", cell)
                print(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    else:
        widths = [max(len(row[index]) for row in [headings] + rows) for index in range(len(headings))]
        print(title)
        print()
        for row in [headings] + rows:
            print("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width) for index, (cell, width) in enumerate(zip(row, widths))))
    print()
    if note:
        print(note)
        print()


if __name__ == "__main__":
    sys.exit(main())
