# Netlist model for functional ECOs

import gzip
import random
import re
from collections import defaultdict, deque

WIDTH = 256
MASK = (1 << WIDTH) - 1


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


class Library:
    """Pin directions and Boolean functions of the kit's cells."""

    def __init__(self):
        self.pins = {}
        self.functions = {}
        self.sequential = set()

    def read_liberty(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    self.pins.setdefault(cell, {})
                    self.functions.setdefault(cell, {})
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                if cell and re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', stripped):
                    self.sequential.add(cell)
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match and cell and pin:
                    self.pins[cell][pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and cell and pin:
                    self.functions[cell][pin] = match.group(1)
                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def read_lef_macro(self, path):
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    self.pins.setdefault(macro, {})
                    self.sequential.add(macro)
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    self.pins[macro][pin] = words[1].lower()
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None

    def is_combinational(self, master):
        return master in self.functions and master not in self.sequential and bool(self.functions[master])

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in _compiled:
            expression = self.functions[master][pin].strip()
            expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
            expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
            expression = re.sub(r'\b0\b', '0', expression)
            expression = re.sub(r'(?<![\w"])1(?![\w"])', 'MASK', expression)
            _compiled[key] = compile(expression, f'{master}.{pin}', 'eval')
        return _compiled[key]


_compiled = {}


def unescape(name):
    return name.replace('\\', '')


class Netlist:
    """Connectivity and placement of a placed DEF."""

    def __init__(self, library):
        self.library = library
        self.master = {}
        self.location = {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)
        self.ports = {}
        self.port_net = {}
        self.units = 1000

    def read_def(self, path):
        section = None
        entry = []
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'UNITS':
                    self.units = int(words[3])
                if words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS') and section is None:
                    section = words[0]
                    continue
                if words[0] == 'END' and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None or section == 'SPECIALNETS':
                    continue
                if words[0] == '-':
                    entry = words
                else:
                    entry.extend(words)
                if ';' in words:
                    self._entry(section, entry)
                    entry = []

    def _entry(self, section, words):
        if section == 'COMPONENTS':
            name = unescape(words[1])
            self.master[name] = words[2]
            if 'PLACED' in words or 'FIXED' in words:
                index = words.index('PLACED') if 'PLACED' in words else words.index('FIXED')
                self.location[name] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
        elif section == 'PINS':
            name = unescape(words[1])
            direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else 'INPUT'
            self.ports[name] = direction.lower()
            if '+' in words and 'NET' in words:
                self.port_net[name] = unescape(words[words.index('NET') + 1])
        elif section == 'NETS':
            name = unescape(words[1])
            index = 2
            while index < len(words) and words[index] == '(':
                instance = unescape(words[index + 1])
                pin = unescape(words[index + 2])
                index += 4
                if instance == 'PIN':
                    self.nets[name].append(('PIN', pin))
                else:
                    self.nets[name].append((instance, pin))
                    self.pins[instance][pin] = name
            self.nets.setdefault(name, [])

    def direction(self, instance, pin):
        if instance == 'PIN':
            return 'output' if self.ports.get(pin) == 'input' else 'input'
        return self.library.pins.get(self.master[instance], {}).get(pin, 'input')

    def index(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if self.direction(instance, pin) == 'output':
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))
        self.combinational = [name for name, master in self.master.items()
                              if self.library.is_combinational(master) and name in self.pins]
        self._combinational_set = set(self.combinational)
        self.order = self.topological(self.combinational)

    def outputs(self, instance):
        master = self.master[instance]
        return [pin for pin, direction in self.library.pins.get(master, {}).items()
                if direction == 'output' and pin in self.pins[instance]]

    def inputs(self, instance):
        master = self.master[instance]
        return [pin for pin, direction in self.library.pins.get(master, {}).items()
                if direction == 'input' and pin in self.pins[instance]]

    def topological(self, cells):
        # Walk the cells in netlist order: a set's order follows the string
        # hashing of the process, which made the plan differ from run to run.
        members = set(cells)
        waiting = {}
        users = defaultdict(list)
        for cell in cells:
            count = 0
            for pin in self.inputs(cell):
                driver = self.driver.get(self.pins[cell][pin])
                if driver and driver[0] in members:
                    count += 1
                    users[driver[0]].append(cell)
            waiting[cell] = count
        ready = deque(cell for cell, count in waiting.items() if count == 0)
        order = []
        while ready:
            cell = ready.popleft()
            order.append(cell)
            for user in users[cell]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(members):
            raise RuntimeError(f'combinational loop among {len(members) - len(order)} cells')
        return order

    def simulate(self, seed=1, forced=None):
        generator = random.Random(seed)
        value = {}
        for net in self.nets:
            driver = self.driver.get(net)
            if driver is None or driver[0] == 'PIN' or driver[0] not in self.combinational_set:
                value[net] = generator.getrandbits(WIDTH)
        if forced:
            value.update(forced)
        for cell in self.order:
            master = self.master[cell]
            inputs = {pin: value.get(self.pins[cell][pin], 0) for pin in self.inputs(cell)}
            for pin in self.outputs(cell):
                value[self.pins[cell][pin]] = eval(self.library.compiled(master, pin),
                                                   {'v': inputs, 'MASK': MASK}) & MASK
        return value

    @property
    def combinational_set(self):
        if not hasattr(self, '_combinational_set'):
            self._combinational_set = set(self.combinational)
        return self._combinational_set

    def fanin_cone(self, nets):
        """Combinational cells that drive the nets, up to registers, macros and ports."""
        cone = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            driver = self.driver.get(net)
            if not driver or driver[0] == 'PIN' or driver[0] not in self.combinational_set:
                continue
            if driver[0] in cone:
                continue
            cone.add(driver[0])
            for pin in self.inputs(driver[0]):
                queue.append(self.pins[driver[0]][pin])
        return cone

    def fanout_cone(self, nets):
        cone = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            for instance, pin in self.sinks.get(net, []):
                if instance == 'PIN' or instance not in self.combinational_set or instance in cone:
                    continue
                cone.add(instance)
                for output in self.outputs(instance):
                    queue.append(self.pins[instance][output])
        return cone

    def register(self, name):
        """The flop instance whose name, without the synthesis suffix, is name."""
        if not hasattr(self, '_registers'):
            self._registers = {}
            for instance in self.master:
                if self.master[instance].startswith('SDF') or self.master[instance].startswith('DFF'):
                    self._registers[instance.split('$')[0]] = instance
        if name not in self._registers:
            raise KeyError(f'no register {name}')
        return self._registers[name]


class Editor:
    """Edits of the netlist, kept for the layout script."""

    def __init__(self, netlist, prefix='eco'):
        self.netlist = netlist
        self.prefix = prefix
        self.cells = []
        self.connections = []
        self.removed = []
        self.count = 0

    def new_net(self, stem):
        self.count += 1
        name = f'{self.prefix}_net_{stem}_{self.count}'
        self.netlist.nets[name] = []
        return name

    def add_cell(self, name, master, pins, near):
        netlist = self.netlist
        if name in netlist.master:
            raise RuntimeError(f'cell {name} exists')
        netlist.master[name] = master
        self.cells.append({'name': name, 'master': master, 'near': near})
        for pin, net in pins.items():
            self.connect(name, pin, net)
        return name

    def connect(self, instance, pin, net):
        netlist = self.netlist
        old = netlist.pins[instance].get(pin)
        if old is not None:
            netlist.nets[old].remove((instance, pin))
        netlist.pins[instance][pin] = net
        netlist.nets.setdefault(net, []).append((instance, pin))
        self.connections.append((instance, pin, net))

    def replay(self, path):
        """Apply edits written earlier, without recording them again."""
        netlist = self.netlist
        with open(path) as text:
            for line in text:
                words = [unescape(word.strip('{}').replace('\\[', '[').replace('\\]', ']'))
                         for word in line.split()]
                if not words or words[0].startswith('#'):
                    continue
                if words[0] == 'eco_cell':
                    netlist.master[words[1]] = words[2]
                    netlist.location[words[1]] = (float(words[3]), float(words[4]))
                    netlist.pins[words[1]] = {}
                elif words[0] == 'eco_net':
                    netlist.nets.setdefault(words[1], [])
                elif words[0] == 'eco_connect':
                    instance, pin, net = words[1:4]
                    old = netlist.pins[instance].get(pin)
                    if old is not None:
                        netlist.nets[old].remove((instance, pin))
                    netlist.pins[instance][pin] = net
                    netlist.nets.setdefault(net, []).append((instance, pin))
                elif words[0] == 'eco_remove':
                    for pin, net in list(netlist.pins[words[1]].items()):
                        netlist.nets[net].remove((words[1], pin))
                    del netlist.pins[words[1]]
                    del netlist.master[words[1]]
                    netlist.location.pop(words[1], None)
                else:
                    raise RuntimeError(f'{path}: unknown edit {words[0]}')

    def remove_cell(self, instance):
        netlist = self.netlist
        for pin, net in list(netlist.pins[instance].items()):
            netlist.nets[net].remove((instance, pin))
        del netlist.pins[instance]
        del netlist.master[instance]
        self.removed.append(instance)

    def tcl(self):
        lines = ['# Edits of the functional ECO, written by flow/eco_plan.py']
        # The database keeps the brackets of flattened register names
        # escaped, as the synthesized netlist names them; lookups take either.
        for cell in self.cells:
            name = cell['name'].replace('[', '\\[').replace(']', '\\]')
            lines.append(f'eco_cell {{{name}}} {cell["master"]} {cell["near"][0]:.3f} {cell["near"][1]:.3f}')
        nets = sorted({net for _, _, net in self.connections if net.startswith(f'{self.prefix}_net_')})
        for net in nets:
            lines.append(f'eco_net {{{net}}}')
        for instance, pin, net in self.connections:
            lines.append(f'eco_connect {{{instance}}} {{{pin}}} {{{net}}}')
        for instance in self.removed:
            lines.append(f'eco_remove {{{instance}}}')
        return '\n'.join(lines) + '\n'
