#!/usr/bin/env python3
# Functional ECO plan on the routed base netlist

import argparse
import json
import os
import random
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import MASK, WIDTH, Editor, Library, Netlist  # noqa: E402

VTS = ('LVT', 'RVT', 'SLVT')
NUM_STATES = 16


def load(platform, def_path):
    library = Library()
    for vt in VTS:
        for stem in (f'AO_{vt}_SS_nldm_211120.lib.gz', f'INVBUF_{vt}_SS_nldm_220122.lib.gz',
                     f'OA_{vt}_SS_nldm_211120.lib.gz', f'SIMPLE_{vt}_SS_nldm_211120.lib.gz',
                     f'SEQ_{vt}_SS_nldm_220123.lib'):
            library.read_liberty(f'{platform}/lib/NLDM/asap7sc7p5t_{stem}')
    for macro in ('fakeram_32x46.lef', 'fakeram7_64x28.lef'):
        library.read_lef_macro(f'{platform}/lef/{macro}')
    netlist = Netlist(library)
    netlist.read_def(def_path)
    netlist.index()
    return netlist


class Plan:

    def __init__(self, netlist, names, instance_names):
        self.netlist = netlist
        self.instance_names = instance_names
        self.editor = Editor(netlist, names.prefix)
        self.names = names
        self.report = defaultdict(list)
        self.refresh()

    # Simulation and search

    def refresh(self):
        self.netlist.index()
        self.values = self.netlist.simulate(seed=7)

    def flop(self, name):
        return self.netlist.register(name)

    def q_net(self, name):
        return self.netlist.pins[self.flop(name)]['QN']

    def d_net(self, name):
        return self.netlist.pins[self.flop(name)]['D']

    def value(self, name):
        return ~self.values[self.q_net(name)] & MASK

    def simulate_registers(self, settings):
        """Simulate with some registers set, given as values of their outputs."""
        forced = {self.q_net(name): ~value & MASK for name, value in settings.items()}
        return self.netlist.simulate(seed=11, forced=forced)

    def find(self, signature, label, values=None):
        """Nets equal to a signature, each with its polarity."""
        hits = []
        for net, value in (values or self.values).items():
            if value == signature:
                hits.append((net, False))
            elif value == (~signature & MASK):
                hits.append((net, True))
        if not hits:
            raise RuntimeError(f'no net computes {label}')
        return hits

    def nearest(self, hits, point):
        def distance(hit):
            driver = self.netlist.driver.get(hit[0])
            location = self.netlist.location.get(driver[0]) if driver else None
            if location is None:
                return 1e9
            return abs(location[0] - point[0]) + abs(location[1] - point[1])
        return min(hits, key=distance)

    def place_of(self, instances):
        points = [self.netlist.location[i] for i in instances if i in self.netlist.location]
        if not points:
            raise RuntimeError(f'no placed cell among {instances[:3]}')
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def net_place(self, net):
        cells = [i for i, _ in self.netlist.nets[net] if i != 'PIN']
        return self.place_of(cells)

    # New cells

    def cell(self, stem, master, pins, near):
        name = self.names.next(stem)
        self.editor.add_cell(name, master, pins, near)
        self.report['cells'].append(name)
        return name

    def gate(self, master, pins, output_pin, near, stem='gate'):
        net = self.editor.new_net(stem)
        pins = dict(pins)
        pins[output_pin] = net
        self.cell(stem, master, pins, near)
        return net

    def new_flop(self, name, sibling):
        """A flop beside its sibling: same master, clock leaf and scan enable, ahead of it in the chain."""
        netlist = self.netlist
        sibling_instance = self.flop(sibling)
        pins = netlist.pins[sibling_instance]
        q_net = self.editor.new_net('q')
        if name not in self.instance_names:
            raise RuntimeError(f'synthesis of the patched RTL has no register {name}')
        instance = self.instance_names[name]
        self.editor.add_cell(instance, netlist.master[sibling_instance],
                             {'CLK': pins['CLK'], 'SE': pins['SE'], 'QN': q_net},
                             netlist.location[sibling_instance])
        netlist._registers[name] = instance
        self.report['flops'].append(name)

        # Join the chain just ahead of the sibling
        self.editor.connect(instance, 'SI', pins['SI'])
        self.editor.connect(sibling_instance, 'SI', q_net)
        return instance

    # Copies of logic with some inputs exchanged

    def clone_net(self, net, mapping, memo):
        """The net that computes what net computes, with the mapped nets exchanged."""
        if net in mapping:
            return mapping[net]
        if net in memo:
            return memo[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == 'PIN' or driver[0] not in netlist.combinational_set:
            memo[net] = net
            return net
        instance = driver[0]
        inputs = {pin: self.clone_net(netlist.pins[instance][pin], mapping, memo)
                  for pin in netlist.inputs(instance)}
        if all(inputs[pin] == netlist.pins[instance][pin] for pin in inputs):
            memo[net] = net
            return net
        outputs = netlist.outputs(instance)
        pins = dict(inputs)
        new_outputs = {}
        for pin in outputs:
            new_outputs[pin] = self.editor.new_net('copy')
            pins[pin] = new_outputs[pin]
        self.cell('copy', netlist.master[instance], pins, netlist.location[instance])
        for pin in outputs:
            memo[netlist.pins[instance][pin]] = new_outputs[pin]
        return memo[net]


class Names:

    def __init__(self, prefix):
        self.prefix = prefix
        self.count = 0

    def next(self, stem):
        self.count += 1
        return f'{self.prefix}_{stem}_{self.count}'


# Change 1: boundary run limit

def alternates_short(bits):
    return bits in (0b1010, 0b0101)


def predecessor(state, candidate):
    s = [(state >> b) & 1 for b in range(4)]
    c1, c0 = (candidate >> 1) & 1, candidate & 1
    parity = s[0] ^ s[3] ^ s[2]
    return (s[1] << 3) | (c1 << 2) | (c0 << 1) | parity


def run_boundary(state, candidate):
    s = [(state >> b) & 1 for b in range(4)]
    c0, c1 = candidate & 1, (candidate >> 1) & 1
    low = (c0 << 4) | (c1 << 3) | (s[1] << 2) | (s[2] << 1) | s[3]
    return alternates_short(low & 0xF) or alternates_short(low >> 1)


def boundary_change(plan):
    netlist = plan.netlist
    metrics = 'u_front.u_metrics'

    # Register the boundary class beside bm_cw_end_q
    flop = plan.new_flop(f'{metrics}.bm_boundary_q', f'{metrics}.bm_cw_end_q')
    near = netlist.location[plan.flop(f'{metrics}.bm_cw_end_q')]
    reset = plan.nearest(plan.find(plan.value('u_reset_det.stage2_q'), 'detector reset'), near)
    run_n = plan.q_net(f'{metrics}.run_en_q[3]')
    end_n = plan.q_net(f'{metrics}.cw_end_q[3]')
    last_end_n = plan.q_net(f'{metrics}.bm_cw_end_q')
    next_class = plan.gate('AOI21x1_ASAP7_75t_R', {'A1': end_n, 'A2': last_end_n, 'B': run_n}, 'Y', near)
    if reset[1]:
        d_net = plan.gate('AND2x2_ASAP7_75t_R', {'A': next_class, 'B': reset[0]}, 'Y', near)
    else:
        d_net = plan.gate('NOR2x1_ASAP7_75t_R', {'A': plan.gate('INVx1_ASAP7_75t_R', {'A': next_class}, 'Y', near),
                                                 'B': reset[0]}, 'Y', near)
    plan.editor.connect(flop, 'D', d_net)
    boundary_n = netlist.pins[flop]['QN']
    plan.refresh()

    # Group the masked candidates by predecessor
    affected = defaultdict(set)
    for state in range(NUM_STATES):
        for candidate in range(4):
            if run_boundary(state, candidate):
                affected[predecessor(state, candidate)].add(state)
    plan.report['boundary_candidates'] = sum(len(v) for v in affected.values())

    boundary_p = None
    for pred in sorted(affected):
        boundary_p = gate_predecessor(plan, pred, affected[pred], boundary_n, boundary_p)
        plan.refresh()


def gate_predecessor(plan, pred, successors, boundary_n, boundary_p):
    """Make the successors see the predecessor dead in boundary steps."""
    netlist = plan.netlist
    state_prefix = 'u_front.u_acs.g_state[{}].u_state.'
    sources = {plan.q_net(state_prefix.format(pred) + f'valid_q[{k}]') for k in range(4)}
    side_prefixes = tuple(state_prefix.format(s) for s in successors)

    def is_side(instance):
        return instance.startswith(side_prefixes) and not netlist.library.is_combinational(netlist.master[instance])

    # Classify the logic that the predecessor's valid flags feed
    cone = netlist.fanout_cone(sources)
    order = [cell for cell in netlist.order if cell in cone]
    pure = set()
    for cell in order:
        if all(netlist.pins[cell][pin] in sources or
               (netlist.driver.get(netlist.pins[cell][pin], ('', ''))[0] in pure)
               for pin in netlist.inputs(cell)):
            pure.add(cell)
    reach_side = {}
    reach_other = {}
    for cell in reversed(order):
        side = other = False
        for pin in netlist.outputs(cell):
            for instance, sink_pin in netlist.sinks.get(netlist.pins[cell][pin], []):
                if instance in cone:
                    side |= reach_side[instance]
                    other |= reach_other[instance]
                elif instance != 'PIN' and is_side(instance) and sink_pin == 'D':
                    side = True
                else:
                    other = True
        reach_side[cell] = side
        reach_other[cell] = other

    # Build the gated copy of each pure net used on the successors' side
    forced = {net: MASK for net in sources}
    dead = netlist.simulate(seed=7, forced=forced)
    gated = {}

    def gated_net(net):
        nonlocal boundary_p
        if net not in gated:
            near = plan.net_place(net)
            if dead[net] == 0:
                gated[net] = plan.gate('AND2x2_ASAP7_75t_R', {'A': net, 'B': boundary_n}, 'Y', near, 'mask')
            elif dead[net] == MASK:
                if boundary_p is None:
                    boundary_p = plan.gate('INVx2_ASAP7_75t_R', {'A': boundary_n}, 'Y', near, 'boundary')
                gated[net] = plan.gate('OR2x2_ASAP7_75t_R', {'A': net, 'B': boundary_p}, 'Y', near, 'mask')
            else:
                raise RuntimeError(f'{net} is not constant with predecessor {pred} dead')
        return gated[net]

    def is_pure_net(net):
        driver = netlist.driver.get(net)
        return net in sources or (driver is not None and driver[0] in pure)

    # Copy shared logic, rewire logic of the successors alone
    copies = {}
    copy_net = {}
    edits = []
    for cell in order:
        if cell in pure or not reach_side[cell]:
            continue
        inputs = {}
        for pin in netlist.inputs(cell):
            net = netlist.pins[cell][pin]
            driver = netlist.driver.get(net, ('', ''))[0]
            if is_pure_net(net):
                inputs[pin] = gated_net(net)
            elif net in copy_net:
                inputs[pin] = copy_net[net]
            else:
                inputs[pin] = net
        if reach_other[cell]:
            pins = dict(inputs)
            outputs = {}
            for pin in netlist.outputs(cell):
                outputs[pin] = plan.editor.new_net('share')
                pins[pin] = outputs[pin]
            plan.cell('share', netlist.master[cell], pins, netlist.location[cell])
            copies[cell] = outputs
            for pin in outputs:
                copy_net[netlist.pins[cell][pin]] = outputs[pin]
        else:
            edits.append((cell, inputs))
    for cell, inputs in edits:
        for pin, net in inputs.items():
            if netlist.pins[cell][pin] != net:
                plan.editor.connect(cell, pin, net)

    # Point the successors' registers at the copies
    for state in successors:
        for instance in list(netlist.master):
            if not instance.startswith(state_prefix.format(state)) or instance in netlist.combinational_set:
                continue
            net = netlist.pins[instance].get('D')
            if net is None:
                continue
            driver = netlist.driver.get(net, ('', ''))[0]
            if is_pure_net(net):
                plan.editor.connect(instance, 'D', gated_net(net))
            elif net in copy_net:
                plan.editor.connect(instance, 'D', copy_net[net])
    plan.report['predecessors'].append({'state': pred, 'successors': sorted(successors),
                                        'gates': len(gated), 'copies': len(copies), 'rewired': len(edits)})
    return boundary_p


# Change 2: LLR scaling

def scaling_change(plan, scale_core):
    netlist = plan.netlist
    regs = 'u_regs'
    reset_value = plan.value('u_reset_det.stage2_q')

    # Find the CTRL strobes in a simulation where most lanes access CTRL
    # An access to one address is too rare among random values to tell nets
    # apart, so half the lanes are made accesses to CTRL.
    generator = random.Random(5)
    hit = generator.getrandbits(WIDTH)
    settings = {'u_reset_det.stage2_q': generator.getrandbits(WIDTH) & ~hit,
                f'{regs}.u_req_sync.stage2_q': generator.getrandbits(WIDTH) | hit,
                f'{regs}.ack_q': generator.getrandbits(WIDTH) & ~hit}
    for b in range(6):
        address_bit = generator.getrandbits(WIDTH)
        settings[f'u_bridge.addr_q[{b}]'] = (address_bit | hit) if b == 0 else (address_bit & ~hit)
    values = plan.simulate_registers(settings)

    def register(name):
        return ~values[plan.q_net(name)] & MASK

    decode = MASK
    for b in range(6):
        decode &= register(f'u_bridge.addr_q[{b}]') if b == 0 else ~register(f'u_bridge.addr_q[{b}]')
    access = register(f'{regs}.u_req_sync.stage2_q') & ~register(f'{regs}.ack_q') & \
        ~register('u_reset_det.stage2_q')
    write_enable = register('u_bridge.we_q')
    near = netlist.location[plan.flop(f'{regs}.apr_en_q')]
    strobe = plan.nearest(plan.find(access & write_enable & decode & MASK, 'CTRL write strobe', values), near)
    read = plan.nearest(plan.find(access & ~write_enable & MASK, 'register read strobe', values), near)

    # Hold CTRL[1] beside CTRL[0]
    reset = plan.nearest(plan.find(reset_value, 'detector reset'), near)
    flop = plan.new_flop(f'{regs}.llr_scale_q', f'{regs}.apr_en_q')
    d_net = select_into(plan, strobe, plan.q_net('u_bridge.wdata_q[1]'), netlist.pins[flop]['QN'], reset, near)
    plan.editor.connect(flop, 'D', d_net)
    scale_n = netlist.pins[flop]['QN']
    plan.refresh()

    # Read CTRL[1] back: rdata_q[1] takes llr_scale_q in a read of CTRL
    rdata = plan.flop(f'{regs}.rdata_q[1]')
    near = netlist.location[rdata]
    address_n = [plan.q_net(f'u_bridge.addr_q[{b}]') for b in range(6)]
    high_zero = plan.gate('AND4x1_ASAP7_75t_R', {'A': address_n[1], 'B': address_n[2], 'C': address_n[3],
                                                  'D': address_n[4]}, 'Y', near)
    address_one = plan.gate('INVx1_ASAP7_75t_R', {'A': address_n[0]}, 'Y', near)
    read_ctrl = plan.gate('AND4x1_ASAP7_75t_R', {'A': address_n[5], 'B': high_zero, 'C': address_one,
                                                 'D': positive(plan, read, near)}, 'Y', near)
    scale_p = plan.gate('INVx1_ASAP7_75t_R', {'A': scale_n}, 'Y', near)
    old_d = netlist.pins[rdata]['D']
    plan.editor.connect(rdata, 'D', plan.gate('AO21x1_ASAP7_75t_R', {'A1': read_ctrl, 'A2': scale_p, 'B': old_d},
                                              'Y', near))
    plan.refresh()

    # Carry the sector's scaling with each step into the input stage
    first_d = plan.d_net('u_input.stp_first_q')
    near = netlist.location[plan.flop('u_input.stp_copy_q')]
    reset = plan.nearest(plan.find(reset_value, 'detector reset'), near)
    flop = plan.new_flop('u_input.stp_scale_q', 'u_input.stp_copy_q')
    d_net = select_into(plan, (first_d, False), scale_n, netlist.pins[flop]['QN'], reset, near)
    plan.editor.connect(flop, 'D', d_net)
    plan.refresh()

    # Copy the table-copy bit's path for the scaling bit
    pairs = [('u_input.stp_copy_q', 'u_input.stp_scale_q')]
    chain = [('u_front.u_metrics.copy_q[1]', 'u_front.u_metrics.scale_q[1]'),
             ('u_front.u_metrics.copy_q[2]', 'u_front.u_metrics.scale_q[2]'),
             ('u_front.u_metrics.copy_q[3]', 'u_front.u_metrics.scale_q[3]'),
             ('u_front.u_metrics.bm_copy_q', 'u_front.u_metrics.bm_scale_q'),
             ('u_front.u_acs.acs_copy_q', 'u_front.u_acs.acs_scale_q'),
             ('u_front.u_acs.dw_copy_q', 'u_front.u_acs.dw_scale_q')]
    engines = [(f'u_back.g_engine[{g}].u_engine.held_q[136]', f'u_back.g_engine[{g}].u_engine.held_q[137]')
               for g in range(2)]
    entries = [(f'u_back.u_reorder.entry_q[{i * 12 + 11}]', f'u_back.u_reorder.scale_q[{i}]') for i in range(32)]
    for old, new in chain + engines + entries:
        plan.new_flop(new, old)
    pairs += chain + engines + entries
    mapping = {plan.q_net(old): plan.q_net(new) for old, new in pairs}
    for bank in range(4):
        macro = f'u_back.u_banks.g_bank[{bank}].g_slice[2].u_ram.u_macro'
        mapping[netlist.pins[macro]['rd_out[44]']] = netlist.pins[macro]['rd_out[45]']
    memo = {}
    for old, new in chain + engines + entries:
        plan.editor.connect(plan.flop(new), 'D', plan.clone_net(plan.d_net(old), mapping, memo))

    # Write the scaling bit into the spare macro bit
    for bank in range(4):
        macro = f'u_back.u_banks.g_bank[{bank}].g_slice[2].u_ram.u_macro'
        tie = netlist.driver.get(netlist.pins[macro]['wd_in[45]'])
        plan.editor.connect(macro, 'wd_in[45]', plan.clone_net(netlist.pins[macro]['wd_in[44]'], mapping, memo))
        if tie and tie[0] != 'PIN' and netlist.master[tie[0]].startswith('TIELO'):
            if all(i == tie[0] for i, _ in netlist.nets[netlist.pins[tie[0]]['L']]):
                plan.editor.remove_cell(tie[0])
    plan.refresh()

    # Read the scaling bit beside the table-copy bit
    read_copy = read_entry_bit(plan, 11)
    step_scale = plan.clone_net(read_copy[0], mapping, memo)
    plan.report['copies'] = len(memo)
    plan.refresh()

    # Finish the pairs at the output FIFO's read port
    output_change(plan, step_scale, scale_core)


def select_into(plan, select, data_n, q_n, reset, near):
    """Next state reset ? 0 : (select ? data : q), from the flops' inverted outputs."""
    select_net, select_inverted = select
    if select_inverted:
        select_net = plan.gate('INVx1_ASAP7_75t_R', {'A': select_net}, 'Y', near)
    select_n = plan.gate('INVx1_ASAP7_75t_R', {'A': select_net}, 'Y', near)
    held_n = plan.gate('AO22x1_ASAP7_75t_R', {'A1': select_net, 'A2': data_n, 'B1': select_n, 'B2': q_n}, 'Y', near)
    if reset[1]:
        return plan.gate('NOR2x1_ASAP7_75t_R', {'A': held_n, 'B': plan.gate('INVx1_ASAP7_75t_R', {'A': reset[0]},
                                                                             'Y', near)}, 'Y', near)
    return plan.gate('NOR2x1_ASAP7_75t_R', {'A': held_n, 'B': reset[0]}, 'Y', near)


def read_entry_bit(plan, bit):
    time_q = [plan.value(f'u_back.u_reorder.time_q[{b}]') for b in range(5)]
    ascending = plan.value('u_back.u_reorder.ascending_q')
    address = [(ascending & t) | (~ascending & ~t & MASK) for t in time_q]
    read = 0
    for entry in range(32):
        select = MASK
        for b in range(5):
            select &= address[b] if (entry >> b) & 1 else ~address[b]
        read |= select & plan.value(f'u_back.u_reorder.entry_q[{entry * 12 + bit}]')
    hits = [hit for hit in plan.find(read & MASK, f'reorder read bit {bit}') if not hit[1]]
    if not hits:
        raise RuntimeError(f'reorder read bit {bit} exists only inverted')
    return hits[0][0], hits[0][1]


def positive(plan, hit, near):
    net, inverted = hit
    return plan.gate('INVx1_ASAP7_75t_R', {'A': net}, 'Y', near, 'output') if inverted else net


def with_polarity(plan, hits, inverted, near):
    """One of the hits, or its inverse, in the polarity asked for."""
    for net, hit_inverted in hits:
        if hit_inverted == inverted:
            return net
    return plan.gate('INVx1_ASAP7_75t_R', {'A': hits[0][0]}, 'Y', near, 'output')


def lane_signatures(plan, lane):
    """Differences before the clamp and extrinsic LLRs of one lane, as the base forms them."""
    netlist = plan.netlist
    code_values = [0, 1, 2, 4, 6, 9, 14, 20]
    entries = [[plan.value(f'u_back.u_reorder.entry_q[{e * 12 + k}]') for e in range(32)] for k in range(12)]
    time_q = [plan.value(f'u_back.u_reorder.time_q[{b}]') for b in range(5)]
    ascending = plan.value('u_back.u_reorder.ascending_q')
    fresh = plan.value('u_back.u_delay.macro_fresh_q')
    read_ram = [plan.value(f'u_back.u_delay.read_ram_q[{b}]') for b in range(2)]
    differences = []
    extrinsics = []
    for sample in range(256):
        def bit(value):
            return (value >> sample) & 1
        address = sum((bit(time_q[b]) if bit(ascending) else 1 - bit(time_q[b])) << b for b in range(5))
        step = [bit(entries[k][address]) for k in range(12)]
        decision = step[lane]
        code = step[2 + 3 * lane] | (step[3 + 3 * lane] << 1) | (step[4 + 3 * lane] << 2)
        ram = bit(read_ram[0]) | (bit(read_ram[1]) << 1)
        apriori = 0
        for b in range(6):
            index = 16 + 6 * lane + b
            macro = netlist.pins[f'u_back.u_delay.g_ram[{ram}].u_ram.u_macro'][f'rd_out[{index}]']
            word = bit(plan.values[macro]) if bit(fresh) else bit(plan.value(f'u_back.u_delay.held_q[{index}]'))
            apriori |= word << b
        apriori -= 64 if apriori & 32 else 0
        level = -code_values[code] if decision else code_values[code]
        difference = level - apriori
        limited = max(-31, min(31, difference))
        if code == 7 and (limited > 0 if decision else limited < 0):
            limited = 0
        differences.append(difference & 127)
        extrinsics.append(limited & 63)
    difference_hits = [plan.find(pack(differences, b), f'lane {lane} difference bit {b}') for b in range(7)]
    extrinsic_hits = [plan.find(pack(extrinsics, b), f'lane {lane} extrinsic bit {b}')[0] for b in range(6)]
    return difference_hits, extrinsic_hits


def fifo_head_bit(plan, bit):
    pointer = plan.value('u_back.u_output.read_pointer_q')
    head = (pointer & plan.value(f'u_back.u_output.fifo_q[{16 + bit}]')) | \
        (~pointer & plan.value(f'u_back.u_output.fifo_q[{bit}]'))
    return plan.find(head & MASK, f'FIFO head bit {bit}')[0]


def loads_reach_only(plan, net, prefix):
    """Check that every register the net reaches belongs to prefix."""
    netlist = plan.netlist
    cone = netlist.fanout_cone([net])
    for cell in cone | {net}:
        nets = [netlist.pins[cell][pin] for pin in netlist.outputs(cell)] if cell in cone else [net]
        for out in nets:
            for instance, pin in netlist.sinks.get(out, []):
                if instance in cone:
                    continue
                if instance == 'PIN' or not instance.startswith(prefix):
                    raise RuntimeError(f'{net} reaches {instance}/{pin}, outside {prefix}')


def output_change(plan, step_scale, core):
    netlist = plan.netlist
    output = 'u_back.u_output'
    near = netlist.location[plan.flop(f'{output}.fifo_q[2]')]

    # Find each lane's difference, extrinsic LLR and top-code flag
    lanes = [lane_signatures(plan, lane) for lane in range(2)]
    codes = [read_entry_hits(plan, k) for k in range(2, 8)]
    tops = []
    for lane in range(2):
        bits = [positive(plan, codes[3 * lane + b][0], near) for b in range(3)]
        tops.append(plan.gate('AND3x1_ASAP7_75t_R', {'A': bits[0], 'B': bits[1], 'C': bits[2]}, 'Y', near, 'output'))
    heads = {k: fifo_head_bit(plan, k) for k in range(2, 14)}

    # Store the differences in place of the clamped values
    stored_inverted = lanes[0][1][0][1]
    stored = {}
    for lane in range(2):
        difference_hits, extrinsic_hits = lanes[lane]
        for b in range(6):
            old, inverted = extrinsic_hits[b]
            loads_reach_only(plan, old, f'{output}.fifo_q')
            stored[(lane, b)] = with_polarity(plan, difference_hits[b], inverted, near)
            for instance, pin in list(netlist.sinks.get(old, [])):
                plan.editor.connect(instance, pin, stored[(lane, b)])
    plan.refresh()

    # Add the sign, top-code and scaling bits beside each FIFO entry
    # Each copies the next-state logic of lane 0's bit 0 in the same entry.
    data = [with_polarity(plan, lanes[0][0][6], stored_inverted, near),
            with_polarity(plan, lanes[1][0][6], stored_inverted, near),
            with_polarity(plan, [(tops[0], False)], stored_inverted, near),
            with_polarity(plan, [(tops[1], False)], stored_inverted, near),
            with_polarity(plan, [(step_scale, False)], stored_inverted, near)]
    for entry in range(2):
        sibling = f'{output}.fifo_q[{entry * 16 + 2}]'
        for j in range(5):
            plan.new_flop(f'{output}.extra_q[{entry * 5 + j}]', sibling)
    plan.refresh()
    for entry in range(2):
        sibling = f'{output}.fifo_q[{entry * 16 + 2}]'
        for j in range(5):
            name = f'{output}.extra_q[{entry * 5 + j}]'
            mapping = {plan.q_net(sibling): plan.q_net(name), stored[(0, 0)]: data[j]}
            plan.editor.connect(plan.flop(name), 'D', plan.clone_net(plan.d_net(sibling), mapping, {}))
    plan.refresh()

    # Clamp, scale and apply the top-code rule after the read port
    for lane in range(2):
        ports = {'pointer_n': plan.q_net(f'{output}.read_pointer_q')}
        for entry in range(2):
            ports[f'decision_n[{entry}]'] = plan.q_net(f'{output}.fifo_q[{entry * 16 + lane}]')
            for b in range(6):
                ports[f'difference_n[{entry * 6 + b}]'] = plan.q_net(f'{output}.fifo_q[{entry * 16 + 2 + 6 * lane + b}]')
            ports[f'sign_n[{entry}]'] = plan.q_net(f'{output}.extra_q[{entry * 5 + lane}]')
            ports[f'top_n[{entry}]'] = plan.q_net(f'{output}.extra_q[{entry * 5 + 2 + lane}]')
            ports[f'scale_n[{entry}]'] = plan.q_net(f'{output}.extra_q[{entry * 5 + 4}]')
        outputs = instantiate_core(plan, core, ports, near, f'lane{lane}')
        for b in range(6):
            head, inverted = heads[2 + 6 * lane + b]
            loads_reach_only(plan, head, (f'{output}.main_q', f'{output}.spare_q'))
            new = outputs[f'extrinsic[{b}]']
            if inverted:
                new = plan.gate('INVx1_ASAP7_75t_R', {'A': new}, 'Y', near, 'output')
            for instance, pin in list(netlist.sinks.get(head, [])):
                plan.editor.connect(instance, pin, new)
        plan.refresh()


def read_entry_hits(plan, bit):
    time_q = [plan.value(f'u_back.u_reorder.time_q[{b}]') for b in range(5)]
    ascending = plan.value('u_back.u_reorder.ascending_q')
    address = [(ascending & t) | (~ascending & ~t & MASK) for t in time_q]
    read = 0
    for entry in range(32):
        select = MASK
        for b in range(5):
            select &= address[b] if (entry >> b) & 1 else ~address[b]
        read |= select & plan.value(f'u_back.u_reorder.entry_q[{entry * 12 + bit}]')
    return plan.find(read & MASK, f'reorder read bit {bit}')


def pack(samples, b):
    value = 0
    for sample, x in enumerate(samples):
        value |= ((x >> b) & 1) << sample
    return value


def instantiate_core(plan, core, ports, near, stem):
    """Place a copy of a synthesized core on the given nets, and return its output nets."""
    nets = {}

    def net_of(name):
        if name in core['inputs']:
            return ports[name]
        if name not in nets:
            nets[name] = plan.editor.new_net(stem)
        return nets[name]

    for cell in core['cells']:
        pins = {pin: net_of(net) for pin, net in cell['pins'].items()}
        plan.cell(stem, cell['master'], pins, near)
    return {name: net for name, net in nets.items() if name in core['outputs']}


def read_core(path):
    """Cells of the synthesized scaling core, with its port and internal net names."""
    import re
    text = open(path).read()
    body = text[text.index('module '):]
    ports = {'input': set(), 'output': set()}
    for match in re.finditer(r'(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;', body):
        if match.group(2):
            for b in range(int(match.group(4)), int(match.group(3)) + 1):
                ports[match.group(1)].add(f'{match.group(5)}[{b}]')
        else:
            ports[match.group(1)].add(match.group(5))
    cells = []
    for match in re.finditer(r'\n\s*(\w+_ASAP7_75t_\w+)\s+(\\?\S+)\s*\((.*?)\);', body, re.S):
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3)):
            pins[pin] = net.strip().replace('\\', '').strip()
        cells.append({'master': match.group(1), 'pins': pins})
    assigns = re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', body)
    if assigns:
        raise RuntimeError(f'scaling core has assignments: {assigns[:3]}')
    return {'inputs': ports['input'], 'outputs': ports['output'], 'cells': cells}


# Change 3: error energy restarts at every sector's first step

SCAN_PINS = ('SI', 'SE', 'CLK')


def register_loads(plan, net):
    """Names of the registers and macros whose data a net reaches through logic."""
    netlist = plan.netlist
    cone = netlist.fanout_cone([net])
    loads = set()
    for out in [net] + [netlist.pins[cell][pin] for cell in cone for pin in netlist.outputs(cell)]:
        for instance, pin in netlist.sinks.get(out, []):
            if instance not in cone and pin not in SCAN_PINS:
                loads.add(instance)
    return loads


def move_loads(plan, old, new, targets):
    """Feed the logic that reaches only the target registers from new in place of old."""
    netlist = plan.netlist
    source = netlist.driver.get(new, ('', ''))[0]
    done = set()
    for instance, pin in list(netlist.sinks.get(old, [])):
        if instance == source:
            continue
        # Leave the scan path alone, which runs on through the flop's output
        if instance == 'PIN' or instance not in netlist.combinational_set:
            if instance in targets and pin not in SCAN_PINS:
                plan.editor.connect(instance, pin, new)
            continue

        # A cell may read the net on several pins, which all move together
        if instance in done:
            continue
        done.add(instance)
        old_pins = [p for p in netlist.inputs(instance) if netlist.pins[instance][p] == old]
        loads = set()
        for output in netlist.outputs(instance):
            loads |= register_loads(plan, netlist.pins[instance][output])
        if not loads & targets:
            continue
        if loads <= targets:
            for old_pin in old_pins:
                plan.editor.connect(instance, old_pin, new)
            continue

        # Copy a cell shared with other loads and split its fanout in turn
        pins = {p: netlist.pins[instance][p] for p in netlist.inputs(instance)}
        for old_pin in old_pins:
            pins[old_pin] = new
        outputs = {}
        for output in netlist.outputs(instance):
            outputs[output] = plan.editor.new_net('split')
            pins[output] = outputs[output]
        plan.cell('split', netlist.master[instance], pins, netlist.location[instance])
        plan.refresh()
        for output, net in outputs.items():
            move_loads(plan, netlist.pins[instance][output], net, targets)


def energy_change(plan):
    netlist = plan.netlist
    monitor = 'u_back.u_monitor'
    near = netlist.location[plan.flop(f'{monitor}.square_valid_q')]

    # Carry the first-step flag beside the valid flag of each stage
    stages = [f'{monitor}.capture_{{}}_q', f'{monitor}.error_{{}}_q', f'{monitor}.square_{{}}_q']
    for stage in stages:
        plan.new_flop(stage.format('first'), stage.format('valid'))
    plan.refresh()
    first = positive(plan, read_entry_hits(plan, 9)[0], near)
    capture = plan.flop(stages[0].format('first'))
    plan.editor.connect(capture, 'D', plan.gate('AND2x2_ASAP7_75t_R',
                                               {'A': plan.d_net(stages[0].format('valid')), 'B': first}, 'Y', near))
    for earlier, later in zip(stages, stages[1:]):
        mapping = {plan.q_net(earlier.format('valid')): plan.q_net(earlier.format('first'))}
        plan.editor.connect(plan.flop(later.format('first')), 'D',
                            plan.clone_net(plan.d_net(later.format('valid')), mapping, {}))
    plan.refresh()

    # Restart the sum on the first step as on the cycle after a last step
    update_n = plan.q_net(f'{monitor}.update_q')
    restart_n = plan.gate('AND2x2_ASAP7_75t_R', {'A': update_n, 'B': plan.q_net(stages[2].format('first'))},
                          'Y', near)
    plan.refresh()
    targets = {instance for name, instance in netlist._registers.items()
               if name.startswith(f'{monitor}.energy_q')}
    if len(targets) != 32:
        raise RuntimeError(f'found {len(targets)} error energy registers, expected 32')
    move_loads(plan, update_n, restart_n, targets)
    plan.refresh()
    plan.report['energy_loads'] = len(netlist.sinks.get(restart_n, []))



# Sector cuts: pad steps while a cutting pair waits, a priori pairs dropped

def port_net(plan, port):
    if port not in plan.netlist.port_net:
        raise RuntimeError(f'no net at port {port}')
    return plan.netlist.port_net[port]


def is_buffer(plan, instance):
    return instance != 'PIN' and plan.netlist.master[instance].startswith('BUF')


def buffered_input(plan, port):
    """The net behind a port's input buffer, which logic may load."""
    net = port_net(plan, port)
    sinks = plan.netlist.sinks.get(net, [])
    if len(sinks) != 1 or not is_buffer(plan, sinks[0][0]):
        raise RuntimeError(f'port {port} does not feed one buffer')
    return plan.netlist.pins[sinks[0][0]]['Y']


def output_buffer(plan, port):
    """The buffer that drives a port, which logic must not replace."""
    driver = plan.netlist.driver.get(port_net(plan, port))
    if driver is None or not is_buffer(plan, driver[0]):
        raise RuntimeError(f'port {port} is not driven by a buffer')
    return driver[0]


def cut_change(plan):
    netlist = plan.netlist
    stage = 'u_input'
    near = netlist.location[plan.flop(f'{stage}.smp_head_valid_q')]

    # Find the cutting pair at the head of the input buffer
    head_cut = plan.gate('NOR3x2_ASAP7_75t_R', {'A': plan.q_net(f'{stage}.smp_head_valid_q'),
                                                  'B': plan.q_net(f'{stage}.smp_head_q[16]'),
                                                  'C': plan.q_net(f'{stage}.in_sector_q')}, 'Y', near)
    head_cut_n = plan.gate('INVx1_ASAP7_75t_R', {'A': head_cut}, 'Y', near)

    # Add the flag that the drop was done for the waiting pair
    dropped = f'{stage}.cut_dropped_q'
    plan.new_flop(dropped, f'{stage}.in_sector_q')
    plan.refresh()

    # Drop once, where the cut sector takes a priori pairs
    # The a priori ports get a NAND of their own between the input stage and
    # the east edge, so their paths see one level and a short load.
    run_apr = plan.gate('INVx1_ASAP7_75t_R', {'A': plan.q_net(f'{stage}.run_apr_en_q')}, 'Y', near)
    drop_inputs = {'A': head_cut, 'B': run_apr, 'C': plan.q_net(dropped)}
    keep_n = plan.gate('NAND3x1_ASAP7_75t_R', drop_inputs, 'Y', near)
    drop = plan.gate('INVx1_ASAP7_75t_R', {'A': keep_n}, 'Y', near)
    ready_buffer = output_buffer(plan, 'apr_ready')
    east = netlist.location[ready_buffer]
    midway = ((near[0] + east[0]) / 2, (near[1] + east[1]) / 2)
    port_keep_n = plan.gate('NAND3x2_ASAP7_75t_R', drop_inputs, 'Y', midway)
    plan.refresh()

    # Block the a priori port and clear the buffer in the drop cycle
    # Each port gate stands behind the port's own buffer, among the loads or
    # beside the buffer.
    apr_valid = buffered_input(plan, 'apr_valid')
    valid_n = plan.gate('AND2x2_ASAP7_75t_R', {'A': apr_valid, 'B': port_keep_n}, 'Y', plan.net_place(apr_valid))
    for instance, pin in list(netlist.sinks.get(apr_valid, [])):
        if instance in ('PIN', plan.netlist.driver.get(valid_n, ('',))[0]):
            continue
        plan.editor.connect(instance, pin, valid_n)
    plan.refresh()
    ready_logic = netlist.pins[ready_buffer]['A']
    ready_n = plan.gate('AND2x2_ASAP7_75t_R', {'A': ready_logic, 'B': port_keep_n}, 'Y', east)
    plan.editor.connect(ready_buffer, 'A', ready_n)
    plan.refresh()

    # Hide both buffer entries in the drop cycle
    # With no push and no pop, each valid flag's next state is its own value
    # as its loads see it, 0, so the drop needs no gate at the flops' inputs.
    # The head entry is hidden from every load, the take included; the tail
    # entry only from its own flag, which keeps the drop off apr_ready's path.
    head_qn = plan.q_net(f'{stage}.apr_head_valid_q')
    hidden_qn = plan.gate('OR2x2_ASAP7_75t_R', {'A': head_qn, 'B': drop}, 'Y', near)
    for instance, pin in list(netlist.sinks.get(head_qn, [])):
        if pin in SCAN_PINS or instance == netlist.driver.get(hidden_qn, ('',))[0]:
            continue
        plan.editor.connect(instance, pin, hidden_qn)
    plan.refresh()
    tail = f'{stage}.apr_tail_valid_q'
    tail_qn = plan.q_net(tail)
    hidden_tail_qn = plan.gate('OR2x2_ASAP7_75t_R', {'A': tail_qn, 'B': drop}, 'Y', near)
    plan.refresh()
    move_loads(plan, tail_qn, hidden_tail_qn, {plan.flop(tail)})
    plan.refresh()

    # Restart on the first pad step after any real step
    restart = f'{stage}.stp_restart_q'
    mapping = {plan.q_net(f'{stage}.stp_last_q'): plan.q_net(f'{stage}.stp_valid_q')}
    restart_d = plan.clone_net(plan.d_net(restart), mapping, {})
    if restart_d == plan.d_net(restart):
        raise RuntimeError('the restart flag does not read the last-step flag')
    plan.editor.connect(plan.flop(restart), 'D', restart_d)
    plan.refresh()

    # Pad at a waiting cut as after a last pair
    # The pad run flag keeps its own next state and its STATUS bit, so every
    # other load sees the flag or a cut.
    pad_qn = plan.q_net(f'{stage}.pad_run_q')
    padding_qn = plan.gate('AND2x2_ASAP7_75t_R', {'A': pad_qn, 'B': head_cut_n}, 'Y', near)
    plan.refresh()
    loads = register_loads(plan, pad_qn)
    targets = {instance for instance in loads
               if instance != plan.flop(f'{stage}.pad_run_q') and not instance.startswith('u_regs.')}
    plan.report['cut_pad_loads'] = sorted(loads)
    move_loads(plan, pad_qn, padding_qn, targets)
    plan.refresh()

    # Clear the drop flag at the take and in reset
    values = plan.values
    positive_value = plan.value
    hv = positive_value(f'{stage}.smp_head_valid_q')
    first = positive_value(f'{stage}.smp_head_q[16]') | positive_value(f'{stage}.after_last_q')
    needed = (first & positive_value('u_regs.apr_en_q')) | (~first & positive_value(f'{stage}.run_apr_en_q'))
    cut = hv & positive_value(f'{stage}.smp_head_q[16]') & positive_value(f'{stage}.in_sector_q')
    dropping = cut & positive_value(f'{stage}.run_apr_en_q') & ~positive_value(dropped)
    apr_seen = positive_value(f'{stage}.apr_head_valid_q') & ~dropping
    ready_now = hv & (~needed | apr_seen) & ~(first & positive_value('u_front.u_table.busy_q'))
    rst = positive_value('u_reset_det.stage2_q')
    take = ~rst & positive_value('u_back.u_output.out_room_q') & ready_now & MASK
    take_hit = plan.nearest(plan.find(take, 'take of a real pair', values), near)
    take_n = take_hit[0] if take_hit[1] else plan.gate('INVx1_ASAP7_75t_R', {'A': take_hit[0]}, 'Y', near)
    reset_n = plan.q_net('u_reset_det.stage2_q')
    plan.editor.connect(plan.flop(dropped), 'D',
                        plan.gate('AND3x1_ASAP7_75t_R', {'A': head_cut, 'B': take_n, 'C': reset_n}, 'Y', near))
    plan.refresh()


def dead_cells(netlist):
    dead = set()
    for cell in netlist.combinational:
        if all(not netlist.sinks.get(netlist.pins[cell][pin]) for pin in netlist.outputs(cell)):
            dead.add(cell)
    return dead


def sweep(plan, keep):
    """Remove logic that drives nothing now, leaving what the base already left so."""
    while True:
        plan.refresh()
        dead = dead_cells(plan.netlist) - keep
        if not dead:
            return
        for cell in sorted(dead):
            plan.editor.remove_cell(cell)
        plan.report['swept'].extend(sorted(dead))


def main():
    parser = argparse.ArgumentParser(description='Plan the functional ECO on the routed base netlist.')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--platform', required=True)
    parser.add_argument('--changes', default='boundary,scaling,energy,cut',
                        help='comma-separated: boundary, scaling, energy, cut')
    parser.add_argument('--scale-core')
    parser.add_argument('--registers', required=True)
    parser.add_argument('--after', action='append', default=[],
                        help='edits applied before this plan, in order')
    parser.add_argument('--prefix', default='eco', help='stem of the new cell and net names')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    print('eco_plan: reading the netlist', flush=True)
    netlist = load(args.platform, args.def_path)
    instance_names = {}
    with open(args.registers) as registers:
        for line in registers:
            fields = line.rstrip('\n').split('\t')
            if len(fields) > 2:
                instance_names[fields[0]] = fields[2]
    changes = args.changes.split(',')
    unknown = set(changes) - {'boundary', 'scaling', 'energy', 'cut'}
    if unknown:
        parser.error(f'unknown changes {sorted(unknown)}')
    replay = Editor(netlist)
    for path in args.after:
        print(f'eco_plan: applying {path}', flush=True)
        replay.replay(path)
    netlist.index()
    plan = Plan(netlist, Names(args.prefix), instance_names)
    if 'boundary' in changes:
        print('eco_plan: boundary run limit', flush=True)
        boundary_change(plan)

    # Keep what the boundary change and the base left without loads
    dead_before = dead_cells(netlist)
    if 'scaling' in changes:
        print('eco_plan: LLR scaling', flush=True)
        if not args.scale_core:
            parser.error('the scaling change needs --scale-core')
        scaling_change(plan, read_core(args.scale_core))
    if 'energy' in changes:
        print('eco_plan: error energy restart at each first step', flush=True)
        energy_change(plan)
    if 'cut' in changes:
        print('eco_plan: pad steps and a priori drop at a waiting cut', flush=True)
        cut_change(plan)
    print('eco_plan: removing the logic that the changes left without loads', flush=True)
    sweep(plan, dead_before)
    with open(args.edits, 'w') as edits:
        edits.write(plan.editor.tcl())
    plan.report['cells_added'] = len(plan.editor.cells)
    plan.report['cells_removed'] = len(plan.editor.removed)
    with open(args.report, 'w') as report:
        json.dump(plan.report, report, indent=1)
    print(f'eco_plan: {len(plan.editor.cells)} cells added, {len(plan.editor.removed)} removed, '
          f'{len(plan.editor.connections)} connections', flush=True)


if __name__ == '__main__':
    main()
