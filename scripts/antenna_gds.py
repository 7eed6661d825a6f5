"""Antenna ratios of a GDS under the kit's rule, with a driver or diode counted only from its metal.

The sign-off command's antenna check reads the routed database, where a macro's own metal and
gates and the layer on which a driver joins a net are not seen. This check runs a stricter copy of
the kit's KLayout antenna deck on the GDS itself. The copy is written at run time into the output
folder with three edits:
  - a gate's ratio on each layer counts as zero once a diffusion of over 0.16 um2 (a driver or a
    diode) is joined to it by the metal up to that layer, instead of once it is joined by any metal;
  - every gate is then judged against the ratio for gates without a diode (Ant.b, 200);
  - the deck finds its rule values in the kit's folder.
Every gate over the limit of 200 is listed once for each cell that holds it, in that cell's
coordinates, with the path down to the cell that draws it; a gate inside the partition stands for
the same gate in all four instances. A gate at 220 or below
stands, the allowance that the sign-off command's notes on closing (ihp-sg13g2) give with this
copy of the deck; one above 220 fails. Every other rule of the deck (gate poly, contacts, vias,
diode size and wells) must report nothing.

The verdict is the last line: ANTENNA PASS or ANTENNA FAIL. A deck edit that finds nothing to
change, a crash, a missing report or category, or a value that cannot be read fails.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECKS = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks')
LIMIT = 200.0
STANDS = 220.0
# cumulative ratio that each Ant.b category judges
CUMULATIVE = {'Metal1': 'm1_ratio', 'Metal2': 'sum_m1_m2', 'Metal3': 'sum_m1_m3', 'Metal4': 'sum_m1_m4',
              'Metal5': 'sum_m1_m5', 'TopMetal1': 'sum_m1_tm1', 'TopMetal2': 'sum_m1_tm2'}
VIAS = ['Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2']
CATEGORIES = (['Ant.a', 'Ant.c', 'Ant.g', 'Ant.h', 'Ant.i']
              + [f'Ant.{r}_{m}' for r in 'be' for m in CUMULATIVE]
              + [f'Ant.{r}_{v}' for r in 'df' for v in VIAS])
EDITS = [
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    (re.escape("{ var =>"), '{ "d" => diode, var =>'),
    (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})"),
    (r"(?m)^ *script_dir = .*$", None),
]


def fail(message):
    print(f'antenna: {message}')
    print('ANTENNA FAIL')
    sys.exit(1)


def write_deck(path):
    source = os.path.join(DECKS, 'antenna.drc')
    try:
        text = open(source).read()
    except OSError as error:
        fail(f'cannot read the kit deck: {error}')
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"  script_dir = '{DECKS}'"
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count != 1:
            fail(f'deck edit {pattern!r} matched {count} times, not once')
    with open(path, 'w') as out:
        out.write(text)


def read_value(item, key):
    for value in item.iter('value'):
        match = re.fullmatch(r'\[#(\w+)\] float: (\S+)', value.text or '')
        if match and match.group(1) == key:
            return float(match.group(2))
    return None


def gate_of(item):
    """the item's cell and the bounding box of its gate polygon, in that cell's coordinates"""
    cell = (item.findtext('cell') or '').strip()
    for value in item.iter('value'):
        text = value.text or ''
        if text.startswith('polygon: '):
            points = re.findall(r'(-?[\d.]+),(-?[\d.]+)', text)
            if not points or not cell:
                break
            xs = [float(x) for x, _ in points]
            ys = [float(y) for _, y in points]
            return (cell, min(xs), min(ys), max(xs), max(ys))
    return None


def owners(gds, gates):
    """the cell path from the item's cell down to the cell that holds each gate's poly or diffusion"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    layers = [layout.find_layer(5, 0), layout.find_layer(1, 0)]
    found = {}
    for gate in gates:
        cell_name, x0, y0, x1, y1 = gate
        cell = layout.cell(cell_name)
        path = '?'
        box = db.DBox(x0, y0, x1, y1).enlarged(layout.dbu, layout.dbu)
        for layer in layers:
            if cell is None or layer is None or path != '?':
                continue
            iterator = cell.begin_shapes_rec_touching(layer, box)
            if not iterator.at_end():
                path = '/'.join([cell_name] + [layout.cell(element.cell_inst().cell_index).name
                                               for element in iterator.path()])
        found[gate] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--reread', action='store_true',
                        help='judge the report and log of an earlier run in --out, without running KLayout')
    args = parser.parse_args()

    # KLayout takes a relative report path from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    if not os.path.isfile(args.gds):
        fail(f'no GDS at {args.gds}')
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, 'strict.drc')
    report = os.path.join(args.out, 'antenna.lyrdb')
    log = os.path.join(args.out, 'antenna.log')
    if not args.reread:
        for stale in (report, log):
            if os.path.exists(stale):
                os.remove(stale)
        write_deck(deck)
        command = ['klayout', '-b', '-r', deck, '-rd', f'input={args.gds}', '-rd', f'topcell={args.top}',
                   '-rd', f'report={report}', '-rd', f'threads={args.threads}']
        print('antenna: ' + ' '.join(command))
        with open(log, 'w') as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        if status != 0:
            fail(f'klayout exited with {status} (see {log})')
    if not os.path.isfile(log) or 'Executing rule Ant.i' not in open(log).read():
        fail(f'the deck did not reach its last rule (see {log})')
    errors = [line.strip() for line in open(log) if line.startswith('ERROR')]
    if errors:
        fail(f'klayout reported {errors[0]} (see {log})')
    if not os.path.isfile(report):
        fail('klayout wrote no report')

    root = ET.parse(report).getroot()
    named = {category.findtext('name') for category in root.iter('category')}
    missing = [name for name in CATEGORIES if name not in named]
    if missing:
        fail(f'report lacks the categories {", ".join(missing)}')

    other = {}
    gates = {}
    for item in root.iter('item'):
        category = (item.findtext('category') or '').strip("'")
        if category not in CATEGORIES:
            fail(f'item in an unknown category {category!r}')
        if not category.startswith('Ant.b_'):
            other[category] = other.get(category, 0) + 1
            continue
        layer = category[len('Ant.b_'):]
        gate = gate_of(item)
        ratio = read_value(item, CUMULATIVE[layer])
        if gate is None or ratio is None:
            fail(f'cannot read the gate or its {CUMULATIVE[layer]} in an item of {category}')
        first, highest = gates.get(gate, (layer, ratio))
        gates[gate] = (first, max(highest, ratio))

    over = sorted(gates.items(), key=lambda entry: -entry[1][1])
    paths = owners(args.gds, [gate for gate, _ in over]) if over else {}
    failed = False
    for gate, (first, ratio) in over:
        verdict = 'over 220' if ratio > STANDS else 'stands'
        failed |= ratio > STANDS
        cell, x0, y0, x1, y1 = gate
        print(f'antenna: gate at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) of {cell}, in {paths[gate]}: '
              f'{ratio:.1f} from {first} on, against {LIMIT:.0f}: {verdict}')
    for category, count in sorted(other.items()):
        print(f'antenna: {count} items of {category}')
        failed = True
    print(f'antenna: gates over {LIMIT:.0f}: {len(over)}, over {STANDS:.0f}: '
          f'{sum(1 for _, (_, r) in over if r > STANDS)}, items of other rules: {sum(other.values())}')
    print('ANTENNA FAIL' if failed else 'ANTENNA PASS')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
