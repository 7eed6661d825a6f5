#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

BEAM_DB = "build/mtd_beam/results/ihp-sg13g2/mtd_beam/eco/6_final.odb"
TOP_DB = "build/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/eco/6_final.odb"
REQUEST_PINS = re.compile(r"^A_(ADDR|DIN|BM|MEN|WEN|REN)")
READ_PINS = re.compile(r"^A_DOUT")
FOLLOW = {"A": ("X", "Y"), "D": ("Q",)}


def kind(inst):
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        return "block"
    if name.startswith("sg13g2_sdf"):
        return "scan"
    if re.match(r"sg13g2_dl[lh]", name):
        return "latch"
    if name.startswith("sg13g2_df"):
        return "flop"
    if re.match(r"sg13g2_(buf|dlygate|inv)", name):
        return "buffer"
    return "logic"


def output_net(inst, names):
    for name in names:
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def scan_targets(net):
    # scan inputs, partition scan inputs and scan outputs behind buffers and lockup latches
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, latches = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), latches))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            cell = kind(inst)
            if cell == "scan" and pin == "SCD":
                found.append(("flop", inst, latches))
            elif cell == "block" and pin.startswith("scan_in"):
                found.append(("pin", f"{inst.getName()}/{pin}", latches))
            elif cell == "buffer" and pin == "A":
                stack.append((output_net(inst, FOLLOW["A"]), latches))
            elif cell == "latch" and pin == "D":
                stack.append((output_net(inst, FOLLOW["D"]), latches + 1))
    return found


def clock_root(inst, pin):
    # clock port behind the tree's buffers and inverters and the clock gates
    iterm = inst.findITerm(pin)
    net = iterm.getNet() if iterm is not None else None
    for _ in range(100):
        if net is None:
            return "none"
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "other"
        driver = drivers[0].getInst()
        if kind(driver) == "buffer":
            net = driver.findITerm("A").getNet()
        elif re.fullmatch(r"sg13g2_s?lgcp_\d+", driver.getMaster().getName()):
            net = driver.findITerm("CLK").getNet()
        else:
            return "other"
    return "other"


def trace_chain(block, start):
    flops = []
    latches = 0
    found = scan_targets(block.findBTerm(start).getNet())
    while len(found) == 1 and found[0][0] == "flop":
        _, flop, hop_latches = found[0]
        latches += hop_latches
        flops.append(flop)
        found = scan_targets(output_net(flop, ("Q", "Q_N")))
    end = found[0][1] if len(found) == 1 else "unresolved"
    if len(found) == 1:
        latches += found[0][2]
    return flops, latches, end


def chains_of(block):
    chains = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if match:
            chains[int(match.group(1))] = trace_chain(block, bterm.getName())
    return chains


def describe(flops, latches):
    clocks = Counter(clock_root(flop, "CLK") for flop in flops)
    hops = sum(clock_root(a, "CLK") != clock_root(b, "CLK") for a, b in zip(flops, flops[1:]))
    split = ", ".join(f"{count} {clock}" for clock, count in sorted(clocks.items()))
    return len(flops), latches, hops, split


def source_pin(net):
    # driver of a net behind buffers
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        if kind(drivers[0].getInst()) != "buffer":
            return drivers[0]
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def load_pins(net):
    # loads of a net behind buffers
    pins = []
    stack = [net]
    while stack:
        net = stack.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if kind(iterm.getInst()) == "buffer" and iterm.getMTerm().getName() == "A":
                stack.append(output_net(iterm.getInst(), FOLLOW["A"]))
            else:
                pins.append(iterm)
    return pins


def macro_pin(iterm, pattern):
    return iterm is not None and iterm.getInst().getMaster().isBlock() and pattern.match(iterm.getMTerm().getName())


def kept_off(block):
    # plain flops by the rule that kept them off the chains; crossing endpoints are the rest
    counts = Counter()
    for inst in block.getInsts():
        if kind(inst) != "flop":
            continue
        reason = "crossing"
        if inst.getName().startswith("u_wx_stage"):
            reason = "weather"
        if macro_pin(source_pin(inst.findITerm("D").getNet()), READ_PINS):
            reason = "capture"
        if any(macro_pin(iterm, REQUEST_PINS) for iterm in load_pins(output_net(inst, ("Q",)))):
            reason = "request"
        counts[reason] += 1
    return counts


def read_block(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="scan chains and plain flops of both levels, as tables for the test document")
    parser.add_argument("--beam", default=BEAM_DB)
    parser.add_argument("--top", default=TOP_DB)
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        return subprocess.call(["openroad", "-python", "-no_splash", "-no_init", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

    beam = read_block(args.beam)
    beam_chains = chains_of(beam)
    top = read_block(args.top)
    top_chains = chains_of(top)

    # chains of the top, with each partition's chain behind its pins
    rows = []
    problems = []
    for index in sorted(top_chains):
        flops, latches, end = top_chains[index]
        port_in = f"``scan_in[{index}]``"
        port_out = f"``scan_out[{index}]``"
        if flops:
            level = "top"
            if end != f"scan_out[{index}]":
                problems.append(f"chain {index} ends on {end}")
        else:
            match = re.fullmatch(r"(u_beam\d)/scan_in\[(\d)\]", end)
            if match is None:
                problems.append(f"chain {index} reaches {end}")
                continue
            instance, inner = match.group(1), int(match.group(2))
            back = scan_targets(top.findInst(instance).findITerm(f"scan_out[{inner}]").getNet())
            if [target[1] for target in back] != [f"scan_out[{index}]"]:
                problems.append(f"{instance} chain {inner} reaches {back}")
            flops, latches, inner_end = beam_chains[inner]
            if inner_end != f"scan_out[{inner}]":
                problems.append(f"partition chain {inner} ends on {inner_end}")
            level = f"``{instance}`` chain {inner}"
        length, latches, hops, split = describe(flops, latches)
        if hops != latches:
            problems.append(f"chain {index}: {hops} clock changes and {latches} lockup latches")
        rows.append([str(index), f"{port_in}, {port_out}", level, str(length), str(latches), split])

    print(table(["chain", "ports", "runs through", "flops", "lockup latches", "flops by clock"], rows))
    print()

    beam_off = kept_off(beam)
    top_off = kept_off(top)
    reasons = ["capture", "request", "crossing", "weather"]
    print(table(["level"] + reasons + ["scan flops"],
                [["``mtd_beam``"] + [str(beam_off[r]) for r in reasons] + [str(sum(len(c[0]) for c in beam_chains.values()))],
                 ["``yuhina_mtd``"] + [str(top_off[r]) for r in reasons] + [str(sum(len(c[0]) for c in top_chains.values()))]]))

    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
