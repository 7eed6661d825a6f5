"""Functional ECO of the routed top: brings the changed logic of a new synthesis into the database.

Run with openroad -python. Every function in both netlists is compared by random simulation, with
the register outputs, ports and macro outputs as free inputs (scan_en and test_mode among them). A
register or memory input whose function differs gets the new synthesis's fan-in cone, built from
existing nets wherever a net of the database computes the same function, and the logic that it
replaces is swept once nothing reads it. New registers are scan flops put into a chain beside
their loads. The result is proved against the new synthesis by sign-off's equiv before placement.
"""

import json
import os
import random
import re
import sys
from collections import defaultdict

import odb

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# a function that is 1 (or 0) in fewer patterns than this is never matched, since random
# simulation cannot tell such functions apart (a 13-bit compare is 1 once in 8,192 cycles)
RARE = 64

env = os.environ
report_lines = []


def note(text):
    print(text)
    report_lines.append(text)


# cell functions from the kit's Liberty
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit('unbalanced Liberty group')


def top_level(body):
    """The attributes of a group without its nested groups."""
    kept = []
    depth = 0
    for char in body[1:]:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return ''.join(kept)


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        start = match.end() - 1
        body = text[start:group_end(text, start) + 1]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin.end() - 1
            attributes = top_level(body[pin_start:group_end(body, pin_start) + 1])
            direction = re.search(r'direction\s*:\s*"?(\w+)', attributes)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', attributes)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]', body))
        cells[match.group(1)] = {'pins': pins, 'sequential': sequential}
    return cells


def compile_function(expression):
    if expression in ('0', '1'):
        return None
    python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    code = compile(python, expression, 'eval')
    return names, code


LIBRARY = read_liberty(env['ECO_LIBERTY'])
FUNCTIONS = {}
for cell_name, cell in LIBRARY.items():
    if cell['sequential']:
        continue
    for pin_name, (direction, function) in cell['pins'].items():
        if direction == 'output' and function:
            FUNCTIONS[(cell_name, pin_name)] = function


def evaluate(cell, pin, inputs):
    function = FUNCTIONS[(cell, pin)]
    if function == '0':
        return 0
    if function == '1':
        return MASK
    compiled = COMPILED.get(function)
    if compiled is None:
        compiled = COMPILED[function] = compile_function(function)
    names, code = compiled
    return eval(code, {}, {name: inputs[name] for name in names}) & MASK


COMPILED = {}
random_source = random.Random(12)
free_values = {}


aliases = {}


def free(key):
    key = aliases.get(key, key)
    if key not in free_values:
        # blocks of patterns with a 1 in one of 2, 4, 8, 32 and 64 inputs and their complements, so
        # that wide ORs and ANDs of the inputs also take both values
        value = 0
        block = PATTERNS // 8
        for level, invert in ((1, False), (2, False), (3, False), (5, False), (6, False), (2, True), (3, True), (1, False)):
            bits = (1 << block) - 1
            for _ in range(level):
                bits &= random_source.getrandbits(block)
            if invert:
                bits ^= (1 << block) - 1
            value = (value << block) | bits
        free_values[key] = value
    return free_values[key]


# test_mode and scan_en stay free, so that a reused net also matches in the test modes
HELD_LOW = set()


def port_value(name):
    base = name.split('[')[0]
    return 0 if base in HELD_LOW else free('port:' + name)


# new synthesis
class NewNetlist:
    def __init__(self, path):
        data = json.load(open(path))
        module = [m for m in data['modules'].values() if m.get('attributes', {}).get('top')][0]
        self.cells = module['cells']
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for name, port in module['ports'].items():
            for index, bit in enumerate(port['bits']):
                label = name if len(port['bits']) == 1 else f'{name}[{index}]'
                self.ports[label] = (port['direction'], bit)
                if port['direction'] == 'input':
                    self.driver[bit] = ('port', label)
                else:
                    self.loads[bit].append(('port', label))
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f'{pin}[{index}]'
                    if cell['port_directions'][pin] == 'output':
                        self.driver[bit] = (name, label)
                    else:
                        self.loads[bit].append((name, label))
        self.values = {}

    def pin_bit(self, name, pin):
        cell = self.cells[name]
        for port, bits in cell['connections'].items():
            for index, bit in enumerate(bits):
                if (port if len(bits) == 1 else f'{port}[{index}]') == pin:
                    return bit
        raise KeyError(f'{name}/{pin}')

    def value(self, bit):
        if bit in ('0', 'x', 'z'):
            return 0
        if bit == '1':
            return MASK
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values or current in ('0', '1', 'x', 'z'):
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == 'port':
                self.values[current] = port_value(driver[1])
                stack.pop()
                continue
            name, pin = driver
            master = self.cells[name]['type']
            if (master, pin) not in FUNCTIONS:
                self.values[current] = sequential_output(name, master, pin)
                stack.pop()
                continue
            inputs = {}
            waiting = []
            for port, bits in self.cells[name]['connections'].items():
                if self.cells[name]['port_directions'][port] != 'input':
                    continue
                source = bits[0]
                if source in ('0', '1', 'x', 'z'):
                    inputs[port] = MASK if source == '1' else 0
                elif source in self.values:
                    inputs[port] = self.values[source]
                else:
                    waiting.append(source)
            if waiting:
                stack.extend(waiting)
                continue
            self.values[current] = evaluate(master, pin, inputs)
            stack.pop()
        return self.values[bit]


def sequential_output(name, master, pin):
    if master.startswith('sg13g2_tiehi'):
        return MASK
    if master.startswith('sg13g2_tielo'):
        return 0
    if pin == 'Q_N':
        return ~free('q:' + name) & MASK
    if pin == 'Q':
        return free('q:' + name)
    return free(f'pin:{name}/{pin}')


# database
db = odb.dbDatabase.create()
odb.read_db(db, env['ECO_IN_DB'])
block = db.getChip().getBlock()
new = NewNetlist(env['ECO_NETLIST_JSON'])


def connections(net):
    return sorted(f'{i.getInst().getName()}/{i.getMTerm().getName()}' for i in net.getITerms())


start_connections = {net.getName(): connections(net) for net in block.getNets()
                     if net.getSigType() not in ('POWER', 'GROUND')}
start_cells = [inst.getName() for inst in block.getInsts()]

db_values = {}


def plain(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == 'INPUT':
            return bterm
    return None


def db_value(net):
    if net is None:
        return 0
    stack = [net]
    while stack:
        current = stack[-1]
        key = current.getName()
        if key in db_values:
            stack.pop()
            continue
        driver = net_driver(current)
        if driver is None:
            db_values[key] = 0
            stack.pop()
            continue
        if isinstance(driver, odb.dbBTerm):
            db_values[key] = port_value(driver.getName())
            stack.pop()
            continue
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = driver.getMTerm().getName()
        if (master, pin) not in FUNCTIONS:
            db_values[key] = sequential_output(plain(inst.getName()), master, pin)
            stack.pop()
            continue
        inputs = {}
        waiting = []
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            source = iterm.getNet()
            if source is None:
                inputs[iterm.getMTerm().getName()] = 0
            elif source.getName() in db_values:
                inputs[iterm.getMTerm().getName()] = db_values[source.getName()]
            else:
                waiting.append(source)
        if waiting:
            stack.extend(waiting)
            continue
        db_values[key] = evaluate(master, pin, inputs)
        stack.pop()
    return db_values[net.getName()]


def iterm_value(iterm):
    return db_value(iterm.getNet())


# registers and their clock enables
def is_register(master):
    return re.match(r'sg13g2_s?dfr', master) is not None


def gate_of_db(inst):
    """The clock gate whose output reaches this register's clock pin through the tree, or None."""
    net = inst.findITerm('CLK').getNet()
    for _ in range(64):
        driver = net_driver(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return None
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if master.startswith('sg13g2_slgcp'):
            return cell
        if re.match(r'sg13g2_(buf|inv)_', master):
            net = cell.findITerm('A').getNet()
            continue
        return None
    return None


def gate_of_new(name):
    bit = new.pin_bit(name, 'CLK')
    for _ in range(64):
        driver = new.driver.get(bit)
        if driver is None or driver[0] == 'port':
            return None
        master = new.cells[driver[0]]['type']
        if master.startswith('sg13g2_slgcp'):
            return driver[0]
        if re.match(r'sg13g2_(buf|inv)_', master):
            bit = new.pin_bit(driver[0], 'A')
            continue
        return None
    return None


def next_state(enable, data, q):
    return (enable & data) | (~enable & q & MASK)


db_registers = {plain(inst.getName()): inst for inst in block.getInsts() if is_register(inst.getMaster().getName())}
new_registers = {name: cell for name, cell in new.cells.items() if is_register(cell['type'])}

# registers that synthesis merged, kept under another copy's name
# opt_merge keeps one of a set of equal registers (the four BIST ports' sequence registers), and which
# one it keeps can change with the rest of the design. Such a register is taken as the database's
# copy of the same lane-free name, and the pairing is proved below like every other register.
def lane_free(name):
    return re.sub(r'^(gen_\w+)\[[0-9]+\]', r'\1[]', name.split('$')[0])


only_new = defaultdict(list)
only_db = defaultdict(list)
for name in set(new_registers) - set(db_registers):
    only_new[lane_free(name)].append(name)
for name in set(db_registers) - set(new_registers):
    only_db[lane_free(name)].append(name)
renamed = {}
for key, names in only_new.items():
    if len(names) == 1 and len(only_db.get(key, [])) == 1:
        renamed[names[0]] = only_db[key][0]
        aliases['q:' + names[0]] = 'q:' + only_db[key][0]
note(f'registers kept under another copy\'s name: {len(renamed)}')
for name, kept in sorted(renamed.items()):
    new.cells[kept] = new.cells.pop(name)
    for bit, driver in list(new.driver.items()):
        if driver[0] == name:
            new.driver[bit] = (kept, driver[1])
    for bit, loads in new.loads.items():
        new.loads[bit] = [(kept if load[0] == name else load[0], load[1]) for load in loads]
new_registers = {name: cell for name, cell in new.cells.items() if is_register(cell['type'])}

changed_data = []
changed_gates = defaultdict(set)
gate_sources = {}
added_registers = sorted(set(new_registers) - set(db_registers))
removed_registers = sorted(set(db_registers) - set(new_registers))
# bits that a new register reaches through logic
reached = set()
work = [new.pin_bit(name, 'Q') for name in set(new_registers) - set(db_registers)]
while work:
    bit = work.pop()
    if bit in reached:
        continue
    reached.add(bit)
    for load, pin in new.loads.get(bit, []):
        if load == 'port' or is_register(new.cells[load]['type']):
            continue
        if new.cells[load]['type'].startswith('sg13g2_slgcp') or new.cells[load]['type'] not in LIBRARY:
            continue
        for port, bits in new.cells[load]['connections'].items():
            if new.cells[load]['port_directions'][port] == 'output':
                work.extend(bits)

# registers that the equivalence check found different after an earlier edit
forced = set()
if env.get('ECO_FORCE') and os.path.exists(env['ECO_FORCE']):
    for line in open(env['ECO_FORCE']):
        fields = line.split()
        if len(fields) == 3 and fields[:2] == ['differs', 'registers']:
            forced.add(fields[2])
        elif fields:
            raise SystemExit(f'{env["ECO_FORCE"]}: unread line {line.strip()}')
strict_registers = set()

for name in sorted(set(new_registers) & set(db_registers)):
    inst = db_registers[name]
    q = free('q:' + name)
    is_forced = name.split('$')[0] in forced
    if is_forced:
        strict_registers.add(name)
    new_gate = gate_of_new(name)
    new_enable = new.value(new.pin_bit(new_gate, 'GATE')) if new_gate else MASK
    new_data = new.value(new.pin_bit(name, 'D'))
    db_gate = gate_of_db(inst)
    db_enable = iterm_value(db_gate.findITerm('GATE')) if db_gate else MASK
    db_data = iterm_value(inst.findITerm('D'))
    if new.value(new.pin_bit(name, 'RESET_B')) != iterm_value(inst.findITerm('RESET_B')):
        raise SystemExit(f'{name}: its reset changed, which this ECO does not handle')
    enable_reached = new_gate is not None and new.pin_bit(new_gate, 'GATE') in reached
    data_reached = new.pin_bit(name, 'D') in reached
    if next_state(new_enable, new_data, q) == next_state(db_enable, db_data, q) \
            and not (is_forced or enable_reached or data_reached):
        continue
    if new_enable != db_enable or enable_reached or (is_forced and new_gate is not None):
        if db_gate is None or new_gate is None:
            raise SystemExit(f'{name}: a clock gate was added or removed, which this ECO does not handle')
        changed_gates[db_gate.getName()].add(name)
        gate_sources[db_gate.getName()] = new_gate
    if new_data != db_data or data_reached or is_forced:
        changed_data.append(name)

# every register behind a gate whose enable changes must take the same new enable
for gate_name, names in changed_gates.items():
    source = gate_sources[gate_name]
    enable = new.value(new.pin_bit(source, 'GATE'))
    for inst in db_registers.values():
        if gate_of_db(inst) is not None and gate_of_db(inst).getName() == gate_name and plain(inst.getName()) in new_registers:
            other = gate_of_new(plain(inst.getName()))
            if other is None or new.value(new.pin_bit(other, 'GATE')) != enable:
                raise SystemExit(f'{gate_name}: its registers split between new enables')

# memory, partition and port endpoints
changed_pins = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName()
    if name not in new.cells:
        raise SystemExit(f'{name}: not in the new synthesis')
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        pin = iterm.getMTerm().getName()
        try:
            bit = new.pin_bit(name, pin)
        except KeyError:
            continue
        if new.value(bit) != iterm_value(iterm):
            changed_pins.append((name, pin))
changed_ports = []
for label, (direction, bit) in new.ports.items():
    if direction != 'output' or label.startswith('scan_out'):
        continue
    bterm = block.findBTerm(label)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f'port {label} missing')
    if new.value(bit) != db_value(bterm.getNet()):
        changed_ports.append(label)

note(f'registers added: {len(added_registers)} ({" ".join(added_registers[:20])})')
note(f'registers removed: {len(removed_registers)}')
note(f'registers with a new data function: {len(changed_data)}')
for name in changed_data:
    note(f'new data function {name}')
note(f'clock gates with a new enable: {len(changed_gates)} ({" ".join(sorted(changed_gates))})')
note(f'macro and partition pins with a new function: {len(changed_pins)}')
note(f'output ports with a new function: {len(changed_ports)}')
if removed_registers:
    raise SystemExit('registers removed by the new synthesis: ' + ' '.join(removed_registers[:20]))
if len(added_registers) > 64:
    raise SystemExit('too many new registers')

# nets of the database by function
by_value = defaultdict(list)
names_by_value = defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND', 'CLOCK'):
        continue
    driver = net_driver(net)
    if driver is None:
        continue
    value = db_value(net)
    ones = bin(value).count('1')
    if ones < RARE or PATTERNS - ones < RARE:
        continue
    by_value[value].append(net)
    names_by_value[value].append(net.getName())


def location(inst):
    x, y = inst.getLocation()
    return x + inst.getMaster().getWidth() // 2, y + inst.getMaster().getHeight() // 2


def net_location(net):
    points = []
    for iterm in net.getITerms():
        if iterm.getInst().isPlaced():
            points.append(location(iterm.getInst()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def nearest(nets, target):
    best = None
    for net in nets:
        for point in net_location(net):
            distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
            if best is None or distance < best[0]:
                best = (distance, net)
    return best[1] if best else nets[0]


created_cells = []
created_nets = []
built_loose = {}
built_strict = {}
counter = [0]
logic_masters = {}


def master_of(name):
    if name not in logic_masters:
        master = db.findMaster(name)
        if master is None:
            raise SystemExit(f'no master {name}')
        logic_masters[name] = master
    return logic_masters[name]


def tie_net(value):
    cell = 'sg13g2_tiehi' if value else 'sg13g2_tielo'
    counter[0] += 1
    inst = odb.dbInst_create(block, master_of(cell), f'eco12_tie_{counter[0]}')
    net = odb.dbNet_create(block, f'eco12_tie_net_{counter[0]}')
    inst.findITerm('L_HI' if value else 'L_LO').connect(net)
    created_cells.append(inst)
    created_nets.append(net)
    return net


def build(bit, target, strict=False):
    """The database net that carries the new synthesis's bit, made where no net carries it.

    In strict mode the whole cone is copied back to registers, ports and macros, for the endpoints
    that the equivalence check found different after a first edit."""
    built = built_strict if strict else built_loose
    if bit in built:
        return built[bit]
    if bit in ('0', '1'):
        net = tie_net(bit == '1')
        built[bit] = net
        return net
    driver = new.driver.get(bit)
    if driver is None:
        raise SystemExit(f'undriven bit {bit} in the new synthesis')
    if driver[0] != 'port':
        master = new.cells[driver[0]]['type']
        if master.startswith('sg13g2_buf'):
            net = build(new.pin_bit(driver[0], 'A'), target, strict)
            built[bit] = net
            return net
    value = new.value(bit)
    candidates = None if strict else by_value.get(value)
    if candidates:
        net = nearest(candidates, target)
        built[bit] = net
        return net
    if driver[0] == 'port':
        # the port's own input buffer, where it has one, so that the port keeps its single load
        net = block.findBTerm(driver[1]).getNet()
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        if len(loads) == 1 and re.match(r'sg13g2_buf_', loads[0].getInst().getMaster().getName()):
            net = loads[0].getInst().findITerm('X').getNet()
        built[bit] = net
        return net
    name, pin = driver
    cell = new.cells[name]
    if (cell['type'], pin) not in FUNCTIONS:
        if is_register(cell['type']) and name in db_registers:
            net = db_registers[name].findITerm(pin).getNet()
            built[bit] = net
            return net
        if is_register(cell['type']) and name in added_registers:
            net = added_outputs[name]
            built[bit] = net
            return net
        raise SystemExit(f'{name}/{pin}: a sequential source that the database lacks')
    counter[0] += 1
    inst = odb.dbInst_create(block, master_of(cell['type']), f'eco12_cell_{counter[0]}')
    out = odb.dbNet_create(block, f'eco12_net_{counter[0]}')
    inst.findITerm(pin).connect(out)
    created_cells.append(inst)
    created_nets.append(out)
    built[bit] = out
    for port, bits in cell['connections'].items():
        if cell['port_directions'][port] != 'input':
            continue
        attach(inst.findITerm(port), build(bits[0], target, strict))
    return out


# fan-out of the start nets
# A start net keeps its wires and may not be buffered by the ECO's repair, so the new logic reads it
# through a tap buffer of the ECO, which the repair may buffer further. A start net with eight
# loads (the kit's fan-out limit) feeds no tap; the tap then takes an equal net with room, or one
# up the start net's buffer chain.
taps = {}


def load_count(net):
    # antenna diodes count, as the timer counts them
    return len([i for i in net.getITerms() if i.isInputSignal()])


def tap(net):
    name = net.getName()
    if name in taps:
        # a full tap net feeds the next tap, so the start net takes one load in all
        if load_count(taps[name]) < 8:
            return taps[name]
        feed = taps[name]
    else:
        feed = start_feed(net)
    counter[0] += 1
    inst = odb.dbInst_create(block, master_of('sg13g2_buf_2'), f'eco12_tap_{counter[0]}')
    out = odb.dbNet_create(block, f'eco12_tap_net_{counter[0]}')
    inst.findITerm('A').connect(feed)
    inst.findITerm('X').connect(out)
    created_cells.append(inst)
    created_nets.append(out)
    taps[name] = out
    return out


def start_feed(net):
    """A start net of the same function with room for one more load: an equal net (a fan-out
    buffer's output, say) or one up the net's buffer chain."""
    if load_count(net) < 8:
        return net
    value = db_value(net)
    ones = bin(value).count('1')
    if RARE <= ones <= PATTERNS - RARE:
        for other in by_value.get(value, []):
            if other.getName() != net.getName() and load_count(other) < 8:
                return other
    feed = net
    for _ in range(16):
        if load_count(feed) < 8:
            break
        driver = net_driver(feed)
        if driver is None or isinstance(driver, odb.dbBTerm) or not re.match(r'sg13g2_buf_', driver.getInst().getMaster().getName()):
            break
        feed = driver.getInst().findITerm('A').getNet()
    if load_count(feed) >= 8:
        note(f'no start net with room ahead of {net.getName()}')
    return feed


def attach(iterm, net):
    # every start net that the new logic reads takes one tap buffer, so that its old paths see
    # one more load at most
    if not net.getName().startswith('eco12_'):
        net = tap(net)
    iterm.connect(net)




# new registers first, so that cones may read them
scan_master = master_of(env.get('ECO_SCAN_FLOP', 'sg13g2_sdfrbpq_1'))
added_outputs = {}
added_insts = {}
for name in added_registers:
    inst = odb.dbInst_create(block, scan_master, escaped(name))
    out = odb.dbNet_create(block, f'eco12_q_{len(added_outputs)}')
    inst.findITerm('Q').connect(out)
    added_outputs[name] = out
    added_insts[name] = inst
    created_cells.append(inst)
    created_nets.append(out)


def load_location(name):
    """Where a new register goes: beside the existing cells that it feeds or is fed by."""
    points = []
    bit = new.pin_bit(name, 'Q')
    for load_name, _ in new.loads.get(bit, []):
        if load_name in db_registers:
            points.append(location(db_registers[load_name]))
    if not points:
        for load_name, _ in new.loads.get(bit, []):
            for sub_bit in [b for p, bs in new.cells.get(load_name, {'connections': {}})['connections'].items()
                            if new.cells[load_name]['port_directions'][p] == 'output' for b in bs]:
                for deeper, _ in new.loads.get(sub_bit, []):
                    if deeper in db_registers:
                        points.append(location(db_registers[deeper]))
    if not points:
        for other in db_registers.values():
            if plain(other.getName()).split('.')[0] == name.split('.')[0]:
                points.append(location(other))
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def reconnect(iterm, net):
    old = iterm.getNet()
    iterm.disconnect()
    attach(iterm, net)
    return old


swept_start = []

# rewire changed data endpoints
for name in changed_data:
    inst = db_registers[name]
    old = reconnect(inst.findITerm('D'), build(new.pin_bit(name, 'D'), location(inst), name in strict_registers))
    swept_start.append(old)
for gate_name, names in sorted(changed_gates.items()):
    gate = block.findInst(gate_name)
    enable = build(new.pin_bit(gate_sources[gate_name], 'GATE'), location(gate),
                   any(name in strict_registers for name in names))
    swept_start.append(reconnect(gate.findITerm('GATE'), enable))
for name, pin in changed_pins:
    inst = block.findInst(name)
    iterm = inst.findITerm(pin)
    swept_start.append(reconnect(iterm, build(new.pin_bit(name, pin), location(inst))))
for label in changed_ports:
    raise SystemExit(f'output port {label} changed, which this ECO does not handle')

# new registers: data, reset, clock and scan
clock_nets = {}
for name in added_registers:
    inst = added_insts[name]
    target = load_location(name)
    inst.setLocation(*target)
    inst.setPlacementStatus('PLACED')
    attach(inst.findITerm('D'), build(new.pin_bit(name, 'D'), target))
    attach(inst.findITerm('RESET_B'), build(new.pin_bit(name, 'RESET_B'), target))
    # the nearest leaf net of the same clock, gated alike, that drives fewer than eight pins
    # (the kit's fanout limit, which binds the tree too)
    gate = gate_of_new(name)
    if gate is not None:
        siblings = [n for n in new_registers if n in db_registers and gate_of_new(n) == gate]
        if not siblings:
            raise SystemExit(f'{name}: its clock gate has no register in the database')
        leaves = {db_registers[n].findITerm('CLK').getNet().getName() for n in siblings}
    else:
        clock_port = new.driver[new.pin_bit(name, 'CLK')]
        if clock_port[0] != 'port':
            raise SystemExit(f'{name}: clock from {clock_port}, not a port or gate')
        leaves = set()
        for other_name, other in db_registers.items():
            if other_name in new.cells and gate_of_db(other) is None \
                    and new.driver.get(new.pin_bit(other_name, 'CLK')) == clock_port:
                leaves.add(other.findITerm('CLK').getNet().getName())
    best = None
    for leaf in sorted(leaves):
        net = block.findNet(leaf)
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        if len(loads) >= 8:
            continue
        # a leaf drives registers and gates only
        if any(not (is_register(i.getInst().getMaster().getName())
                    or i.getInst().getMaster().getName().startswith('sg13g2_slgcp')) for i in loads):
            continue
        for point in net_location(net):
            distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
            if best is None or distance < best[0]:
                best = (distance, net)
    clock_source = best[1]
    inst.findITerm('CLK').connect(clock_source)
    clock_nets[name] = clock_source.getName()

def clock_root(inst):
    net = inst.findITerm('CLK').getNet()
    for _ in range(64):
        driver = net_driver(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if master.startswith('sg13g2_slgcp'):
            net = cell.findITerm('CLK').getNet()
        elif re.match(r'sg13g2_(buf|inv)_', master):
            net = cell.findITerm('A').getNet()
        else:
            return None
    return None


# scan: each new flop goes in ahead of the nearest scan flop of the clk domain on a top chain
scan_nets = {}
for name in added_registers:
    inst = added_insts[name]
    target = location(inst)
    best = None
    for other in db_registers.values():
        if other.getMaster().getName() != scan_master.getName() or plain(other.getName()) in added_insts:
            continue
        if other.getName().startswith('u_node') or other.getName().startswith('u_bridge'):
            continue
        if clock_root(other) != 'clk':
            continue
        x, y = location(other)
        distance = abs(x - target[0]) + abs(y - target[1])
        if best is None or distance < best[0]:
            best = (distance, other)
    successor = best[1]
    scan_in = successor.findITerm('SCD').getNet()
    inst.findITerm('SCD').connect(scan_in)
    attach(inst.findITerm('SCE'), successor.findITerm('SCE').getNet())
    successor.findITerm('SCD').disconnect()
    successor.findITerm('SCD').connect(added_outputs[name])
    scan_nets[name] = successor.getName()
    note(f'{name}: clock net {clock_nets[name]}, scan ahead of {successor.getName()}')

# sweep of the replaced logic
removable = re.compile(r'^sg13g2_(?!tie|fill|decap|antenna|slgcp|s?dfr|dll|dlh)')


def readers(net):
    return [i for i in net.getITerms() if i.isInputSignal() and i.getInst().getMaster().getName() != 'sg13g2_antennanp'] \
        + [b for b in net.getBTerms()]


removed_cells = []
swept_places = []


def sweep(nets):
    work = list(nets)
    while work:
        net = work.pop()
        if net is None or readers(net):
            continue
        driver = net_driver(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            continue
        inst = driver.getInst()
        if not removable.match(inst.getMaster().getName()) or inst.getMaster().isBlock():
            continue
        if any(readers(i.getNet()) for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None):
            continue
        inputs = [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        removed_cells.append((inst.getName(), inst.getMaster().getName()))
        swept_places.append((inst.getName(), inst.getMaster().getName(), *inst.getLocation(), inst.getOrient()))
        outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        odb.dbInst_destroy(inst)
        for dead in outputs:
            for diode in list(dead.getITerms()):
                if diode.getInst().getMaster().getName() == 'sg13g2_antennanp':
                    removed_cells.append((diode.getInst().getName(), 'sg13g2_antennanp'))
                    swept_places.append((diode.getInst().getName(), 'sg13g2_antennanp', *diode.getInst().getLocation(),
                                         diode.getInst().getOrient()))
                    odb.dbInst_destroy(diode.getInst())
            if not dead.getITerms() and not dead.getBTerms():
                odb.dbNet_destroy(dead)
        work.extend(inputs)


sweep(swept_start)

# start nets over the fan-out limit after the sweep
# The new loads of such a net move to one tap buffer of the ECO, so the net keeps its old loads and
# one more.
over = 0
for net in list(block.getNets()):
    if net.getName().startswith('eco12_') or net.getSigType() in ('POWER', 'GROUND', 'CLOCK'):
        continue
    if load_count(net) <= 8:
        continue
    new_loads = [i for i in net.getITerms() if i.isInputSignal() and i.getInst().getName().startswith('eco12_')
                 or i.isInputSignal() and plain(i.getInst().getName()) in added_insts]
    if len(new_loads) == 1:
        # the one new load moves to an equal start net with room, where there is one
        value = db_values.get(net.getName())
        for name in names_by_value.get(value, []) if value is not None else []:
            other = block.findNet(name)
            if other is not None and name != net.getName() and load_count(other) < 8:
                new_loads[0].disconnect()
                new_loads[0].connect(other)
                break
    if len(new_loads) == 1 and load_count(net) > 8 and new_loads[0].getInst().getName().startswith('eco12_tap_'):
        # with no equal net, the old load nearest the net's driver moves behind the tap, which is
        # placed among its pins: the start cell keeps its place and size, and its input reads the
        # same function one buffer later
        tap_inst = new_loads[0].getInst()
        tap_out = tap_inst.findITerm('X').getNet()
        driver = net_driver(net)
        tap_x, tap_y = net_location(net)[0] if driver is None or isinstance(driver, odb.dbBTerm) \
            else location(driver.getInst())
        old_loads = [i for i in net.getITerms() if i.isInputSignal() and i.getInst() != tap_inst
                     and i.getInst().getMaster().getName() != 'sg13g2_antennanp'
                     and not i.getInst().getMaster().isBlock()]
        if tap_out is not None and load_count(tap_out) < 8 and old_loads:
            moved = min(old_loads, key=lambda i: (abs(location(i.getInst())[0] - tap_x)
                                                  + abs(location(i.getInst())[1] - tap_y), i.getInst().getName()))
            moved.disconnect()
            moved.connect(tap_out)
            note(f'start net {net.getName()}: load {moved.getInst().getName()}/{moved.getMTerm().getName()} '
                 f'moved behind {tap_inst.getName()}')
    if len(new_loads) < 2:
        if load_count(net) > 8:
            over += 1
            note(f'start net {net.getName()} has {load_count(net)} loads')
        continue
    counter[0] += 1
    inst = odb.dbInst_create(block, master_of('sg13g2_buf_2'), f'eco12_tap_{counter[0]}')
    out = odb.dbNet_create(block, f'eco12_tap_net_{counter[0]}')
    for iterm in new_loads:
        iterm.disconnect()
        iterm.connect(out)
    inst.findITerm('A').connect(net)
    inst.findITerm('X').connect(out)
    created_cells.append(inst)
    created_nets.append(out)
    if load_count(net) > 8:
        over += 1
        note(f'start net {net.getName()} has {load_count(net)} loads')
note(f'start nets over the fan-out limit: {over}')

# new cells start at the middle of what they connect to, those next to placed cells first
waiting = [inst for inst in created_cells if not inst.isPlaced()]
for _ in range(32):
    if not waiting:
        break
    placed_now = []
    for inst in waiting:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ('POWER', 'GROUND'):
                continue
            for other in net.getITerms():
                if other.getInst() != inst and other.getInst().isPlaced():
                    points.append(location(other.getInst()))
        if points:
            xs = sorted(p[0] for p in points)
            ys = sorted(p[1] for p in points)
            placed_now.append((inst, xs[len(xs) // 2], ys[len(ys) // 2]))
    for inst, x, y in placed_now:
        inst.setLocation(x, y)
        inst.setPlacementStatus('PLACED')
    waiting = [inst for inst in waiting if not inst.isPlaced()]
if waiting:
    raise SystemExit(f'{len(waiting)} new cells with no placed neighbour')

# every register of the edited database against the new synthesis
db_values.clear()
db_registers = {plain(inst.getName()): inst for inst in block.getInsts() if is_register(inst.getMaster().getName())}
mismatches = []
for name in sorted(new_registers):
    inst = db_registers.get(name)
    if inst is None:
        mismatches.append(name + ' (missing)')
        continue
    q = free('q:' + name)
    new_gate = gate_of_new(name)
    new_enable = new.value(new.pin_bit(new_gate, 'GATE')) if new_gate else MASK
    db_gate = gate_of_db(inst)
    db_enable = iterm_value(db_gate.findITerm('GATE')) if db_gate else MASK
    if next_state(new_enable, new.value(new.pin_bit(name, 'D')), q) != \
            next_state(db_enable, iterm_value(inst.findITerm('D')), q):
        mismatches.append(name)
note(f'registers whose next state still differs: {len(mismatches)}')
for name in mismatches[:40]:
    note(f'differs {name}')

note(f'cells added: {len(created_cells)}')
note(f'cells removed: {len(removed_cells)}')
for name, master in sorted(removed_cells):
    note(f'removed {name} {master}')
for inst in created_cells:
    note(f'added {inst.getName()} {inst.getMaster().getName()}')

# nets whose pins changed, for the routing stage
touched = []
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND'):
        continue
    if start_connections.get(net.getName()) != connections(net):
        touched.append(net.getName())
note(f'nets with changed pins: {len(touched)}')
with open(env['ECO_TOUCHED'], 'w') as listing:
    listing.write('\n'.join(sorted(touched)) + '\n')

with open(env['ECO_SWEPT'], 'w') as listing:
    listing.write(''.join(f'{name} {master} {x} {y} {orient}\n' for name, master, x, y, orient in swept_places))
with open(env['ECO_START_CELLS'], 'w') as listing:
    listing.write('\n'.join(name for name in start_cells if block.findInst(name) is not None) + '\n')
with open(env['ECO_START_NETS'], 'w') as listing:
    listing.write('\n'.join(name for name in start_connections if block.findNet(name) is not None) + '\n')

odb.write_db(db, env['ECO_OUT_DB'])
with open(env['ECO_REPORT'], 'w') as report:
    report.write('\n'.join(report_lines) + '\n')
