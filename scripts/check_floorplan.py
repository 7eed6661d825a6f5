#!/usr/bin/env python3
"""Hold the placed levels and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
PLACED_UTILIZATION_MAX = 65.0
CHANNEL_MAX = 100.0
CHAINS = 4
CHAIN_MAX = 700
CLOCK_PIN_SPREAD = 0.05
SCAN_IN_PIN = "SCD"
LOCKUP = "sg13g2_dllrq_1"

LEVELS = {
    "mtd_beam": {
        "outline": (3724.80, 517.86),
        "max_layer": "TopMetal1",
        "first_chain": 0,
        "sides": {
            "west": ["smp_tag*", "smp_data*"],
            "east": ["det_*", "ring_in_*", "ring_out_*", "bist_*", "test_mode", "scan_*",
                     "clk", "rst_n", "ring_clk", "ring_rst_n"],
        },
    },
    "yuhina_mtd": {
        "outline": (4765.12, 2370.06),
        "max_layer": "TopMetal2",
        "first_chain": 16,
        "sides": {
            "west": ["beam*_tag*", "beam*_data*", "wx_in*"],
            "east": ["wx_out*", "plot_*"],
            "north": ["ring_*"],
            "south": ["clk", "rst_n", "test_mode", "scan_*"],
        },
    },
}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what, detail=""):
        line = f"{'ok  ' if ok else 'FAIL'} {what}" + (f": {detail}" if detail else "")
        print(line)
        if not ok:
            self.failures.append(line)


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def wildcard(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), re.sub(r"\[\d+\]$", "", name)) is not None


def read(odb, path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def utilization(block):
    """Cells, taps and macros over the core; at the top, over the core outside the partitions."""
    core = block.getCoreArea()
    free = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getName() in LEVELS:
            free -= area
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            used += area
    return 100.0 * used / free


def pin_edge(inst):
    """The edge of a placed macro that its signal pins sit on."""
    box = inst.getBBox()
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distance = {
            "west": pin.xMin() - box.xMin(),
            "east": box.xMax() - pin.xMax(),
            "south": pin.yMin() - box.yMin(),
            "north": box.yMax() - pin.yMax(),
        }
        counts[min(distance, key=distance.get)] += 1
    return max(counts, key=counts.get)


NORMAL = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(report, block, halo, level):
    core = block.getCoreArea()
    placed = macros(block)
    report.check(len(placed) > 0, f"{level}: macros present", f"{len(placed)}")
    for inst in placed:
        box = inst.getBBox()
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{level}: {inst.getName()} fixed by the floorplan", inst.getPlacementStatus())
        inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and \
            box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        report.check(inside, f"{level}: {inst.getName()} inside the core")

    # keep-outs: no cell inside a macro's halo, and two halos between macros
    for first in placed:
        for second in placed:
            if first.getName() >= second.getName():
                continue
            a, b = first.getBBox(), second.getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            gap = microns(block, max(gap_x, gap_y))
            report.check(gap >= 2 * halo - 0.005, f"{level}: channel {first.getName()} to {second.getName()}",
                         f"{gap:.2f} um, at least {2 * halo:.2f}")
    crowded = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in placed:
            box = macro.getBBox()
            # the top's column west of each strip holds rows by design, for the sample ports' buffers
            if macro.getMaster().getName() == "mtd_beam" and cell.xMax() <= box.xMin():
                continue
            margin = int(halo * block.getDbUnitsPerMicron()) - 1
            if cell.xMax() > box.xMin() - margin and cell.xMin() < box.xMax() + margin and \
                    cell.yMax() > box.yMin() - margin and cell.yMin() < box.yMax() + margin:
                crowded.append(f"{inst.getName()} by {macro.getName()}")
    report.check(not crowded, f"{level}: macro keep-outs free of cells",
                 f"{len(crowded)} cells, first {crowded[:3]}" if crowded else "")


def check_orientation_beam(report, block):
    core = block.getCoreArea()
    centre = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    for inst in macros(block):
        box = inst.getBBox()
        edge = pin_edge(inst)
        normal = NORMAL[edge]
        toward = (centre[0] - (box.xMin() + box.xMax()) / 2, centre[1] - (box.yMin() + box.yMax()) / 2)
        faces = normal[0] * toward[0] + normal[1] * toward[1] > 0 and normal[0] == 0
        report.check(faces, f"mtd_beam: {inst.getName()} pin edge faces the logic",
                     f"{edge} edge, {inst.getOrient()}")


def check_orientation_top(report, block):
    banks = [inst for inst in macros(block) if inst.getMaster().getName().startswith("RM_IHPSG13")]
    report.check(len(banks) == 4, "yuhina_mtd: four hit banks", f"{len(banks)}")
    for inst in banks:
        box = inst.getBBox()
        edge = pin_edge(inst)
        normal = NORMAL[edge]
        partner = None
        for other in banks:
            if other is inst:
                continue
            o = other.getBBox()
            same_band = o.yMin() < box.yMax() and o.yMax() > box.yMin()
            ahead = (o.xMin() - box.xMax()) * normal[0] > 0 if normal[0] else False
            if same_band and ahead and NORMAL[pin_edge(other)][0] == -normal[0]:
                partner = other.getName()
        turned = inst.getOrient() in ("R90", "R270", "MXR90", "MYR90")
        report.check(turned and partner is not None,
                     f"yuhina_mtd: {inst.getName()} turned and facing its pair",
                     f"{edge} edge, {inst.getOrient()}, partner {partner}")


def side_of(block, bterm):
    die = block.getDieArea()
    found = None
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            distance = {
                "west": box.xMin() - die.xMin(),
                "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(),
                "north": die.yMax() - box.yMax(),
            }
            found = min(distance, key=distance.get)
    return found


def check_pins(report, block, level):
    sides = LEVELS[level]["sides"]
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for side, patterns in sides.items() if any(wildcard(p, name) for p in patterns)]
        if not wanted:
            wrong.append(f"{name} has no side")
            continue
        side = side_of(block, bterm)
        if side is None:
            unplaced.append(name)
        elif side != wanted[0]:
            wrong.append(f"{name} on {side}, wanted {wanted[0]}")
    report.check(not unplaced, f"{level}: every pin placed", ", ".join(unplaced[:5]))
    report.check(not wrong, f"{level}: pin sides", "; ".join(wrong[:5]))

    if level == "mtd_beam":
        die = block.getDieArea()
        middle = (die.yMin() + die.yMax()) / 2
        for name in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
            bterm = block.findBTerm(name)
            box = bterm.getBPins()[0].getBoxes()[0]
            offset = abs((box.yMin() + box.yMax()) / 2 - middle) / die.dy()
            report.check(offset <= CLOCK_PIN_SPREAD, f"mtd_beam: {name} at mid-height of the east edge",
                         f"{100 * offset:.1f}% of the height off the middle")


def check_layers(report, block, config, level):
    wanted = LEVELS[level]["max_layer"]
    report.check(config.get("MAX_ROUTING_LAYER") == wanted, f"{level}: MAX_ROUTING_LAYER",
                 f"{config.get('MAX_ROUTING_LAYER')}, wanted {wanted}")
    tech = block.getDataBase().getTech()
    top = tech.findLayer(wanted).getRoutingLevel()
    high = []
    supply_layers = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer.getName())
                elif layer.getRoutingLevel() > top:
                    high.append(bterm.getName())
    report.check(not high, f"{level}: signal pins at or below {wanted}", ", ".join(high[:5]))
    report.check(supply_layers == {wanted}, f"{level}: supply pins on {wanted}", ", ".join(sorted(supply_layers)))


def check_outline(report, block, level):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    wanted = LEVELS[level]["outline"]
    report.check(abs(width - wanted[0]) < 0.005 and abs(height - wanted[1]) < 0.005, f"{level}: outline",
                 f"{width:.2f} x {height:.2f} um, wanted {wanted[0]:.2f} x {wanted[1]:.2f}")


def check_column(report, block):
    """Rows west of every strip, so that the sample ports' buffers sit beside their pins."""
    strips = [inst for inst in macros(block) if inst.getMaster().getName() == "mtd_beam"]
    for strip in sorted(strips, key=lambda inst: inst.getName()):
        box = strip.getBBox()
        rows = [row for row in block.getRows()
                if row.getBBox().xMax() <= box.xMin() and box.yMin() <= row.getBBox().yMin() < box.yMax()]
        height = next(iter(block.getRows())).getBBox().dy()
        wanted = box.getDY() // height - 1
        report.check(len(rows) >= wanted, f"yuhina_mtd: rows west of {strip.getName()}",
                     f"{len(rows)}, at least {wanted}")


def check_channels(report, block):
    strips = sorted((inst for inst in macros(block) if inst.getMaster().getName() == "mtd_beam"),
                    key=lambda inst: -inst.getBBox().yMax())
    report.check(len(strips) == 4, "yuhina_mtd: four partitions", f"{len(strips)}")
    names = [inst.getName() for inst in strips]
    report.check(names == ["u_beam0", "u_beam1", "u_beam2", "u_beam3"], "yuhina_mtd: strips north to south",
                 " ".join(names))
    for upper, lower in zip(strips, strips[1:]):
        gap = microns(block, upper.getBBox().yMin() - lower.getBBox().yMax())
        report.check(0 < gap <= CHANNEL_MAX, f"yuhina_mtd: channel {upper.getName()} to {lower.getName()}",
                     f"{gap:.2f} um, at most {CHANNEL_MAX:.0f}")
    die = block.getDieArea()
    west = [microns(block, inst.getBBox().xMin() - die.xMin()) for inst in strips]
    report.check(all(gap < 50 for gap in west), "yuhina_mtd: strips against the west edge",
                 " ".join(f"{gap:.1f}" for gap in west))


def is_repeater(inst):
    """A buffer or inverter that the flow put on a chain's wiring."""
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() == "SIGNAL"]
    outputs = [m for m in master.getMTerms() if m.getIoType() == "OUTPUT" and m.getSigType() == "SIGNAL"]
    return len(inputs) == 1 and len(outputs) == 1


def is_lockup(iterm):
    """The data pin of a lockup latch that the stitcher put between two clocks."""
    return iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName() == LOCKUP


def next_links(net, depth=8):
    """Scan inputs and output ports that a net reaches, through repeaters only."""
    loads, ports = [], []
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            ports += [b.getName() for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == SCAN_IN_PIN:
                    loads.append(iterm)
                elif is_lockup(iterm):
                    following += [o.getNet() for o in iterm.getInst().getITerms() if o.isOutputSignal() and o.getNet()]
                elif is_repeater(iterm.getInst()):
                    following += [o.getNet() for o in iterm.getInst().getITerms() if o.isOutputSignal() and o.getNet()]
        frontier = following
        if not frontier:
            break
    return loads, ports


def chains(block, first):
    """Each chain from its scan_in port, as a flop count, the port it ends on, or a reason it stops."""
    found = []
    for chain in range(first, first + CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            found.append((chain, 0, None, "no scan_in port"))
            continue
        net = port.getNet()
        count = 0
        end = None
        reason = ""
        seen = set()
        while True:
            loads, ports = next_links(net)
            scan_outs = [name for name in ports if name.startswith("scan_out")]
            if scan_outs and not loads:
                end = scan_outs[0]
                break
            if len(loads) != 1:
                reason = f"{len(loads)} scan inputs after net {net.getName()}"
                break
            flop = loads[0].getInst()
            if flop.getName() in seen:
                reason = "loop"
                break
            seen.add(flop.getName())
            count += 1
            outputs = [iterm.getNet() for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
            following = [n for n in outputs if any(next_links(n))]
            if not following:
                reason = f"chain stops at {flop.getName()}"
                break
            net = following[0]
        found.append((chain, count, end, reason))
    return found


def check_scan(report, block, level):
    first = LEVELS[level]["first_chain"]
    stitched = any(iterm.getMTerm().getName() == SCAN_IN_PIN and iterm.getNet() is not None
                   and not iterm.getNet().getName().startswith("scan_en")
                   for inst in block.getInsts() for iterm in inst.getITerms())
    if not stitched:
        report.check(False, f"{level}: scan chains stitched", "no scan input is connected")
        return
    for chain, count, end, reason in chains(block, first):
        report.check(end == f"scan_out[{chain}]", f"{level}: chain {chain} from scan_in to scan_out",
                     reason or f"ends on {end}")
        report.check(0 < count <= CHAIN_MAX, f"{level}: chain {chain} length", f"{count} flops, at most {CHAIN_MAX}")
    latches = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == LOCKUP)
    print(f"info {level}: {latches} lockup latches")


def results(build, level, variant):
    return os.path.join(build, level, "results", "ihp-sg13g2", level, variant)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--variant", default="base", help="the flow variant whose databases after placement are checked (floorplans are always those of base)")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--stage", default="3_place", help="the database after placement that is checked")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--build", args.build,
                   "--flow", args.flow, "--variant", args.variant, "--stage", args.stage, "--levels", *args.levels]
        return subprocess.call(command)

    report = Report()
    for level in args.levels:
        config_path = os.path.join(args.flow, level, "config.mk")
        report.check(os.path.exists(config_path), f"{level}: flow settings", config_path)
        if not os.path.exists(config_path):
            continue
        config = settings(config_path)
        halo = float(config.get("MACRO_PLACE_HALO", "0").split()[0])
        floorplan = os.path.join(results(args.build, level, "base"), "2_floorplan.odb")
        placed = os.path.join(results(args.build, level, args.variant), f"{args.stage}.odb")
        report.check(os.path.exists(floorplan), f"{level}: floorplan database", floorplan)
        report.check(os.path.exists(placed), f"{level}: database after placement", placed)
        if not os.path.exists(placed) or not os.path.exists(floorplan):
            continue
        if level == "mtd_beam":
            start = utilization(read(odb, floorplan))
            report.check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, f"{level}: utilization at the floorplan",
                         f"{start:.1f}%, wanted {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
        block = read(odb, placed)
        now = utilization(block)
        report.check(now <= PLACED_UTILIZATION_MAX, f"{level}: utilization at {args.stage}",
                     f"{now:.1f}%, at most {PLACED_UTILIZATION_MAX:.0f}")
        check_outline(report, block, level)
        check_macros(report, block, halo, level)
        if level == "mtd_beam":
            check_orientation_beam(report, block)
        else:
            check_orientation_top(report, block)
            check_channels(report, block)
            check_column(report, block)
        check_pins(report, block, level)
        check_layers(report, block, config, level)
        check_scan(report, block, level)

    if report.failures:
        print(f"\nFLOORPLAN CHECK FAILED: {len(report.failures)} of the checks above")
        return 1
    print("\nFLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
