#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py
# Zone-width patch mapped onto the routed netlist
# ==============================================================================

import argparse
import collections
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path

LANES = 16
BANKS = 4
WORD_BITS = (4, 5, 6)
DELAY_BITS = 7

BUFFERS = ("buf_", "clkbuf_", "dlygate", "dlymetal")
INVERTERS = ("inv_", "clkinv_", "clkinvlp_")
SEQUENTIAL = ("dfr", "dfs", "dfx", "dfb", "sdf", "edf", "sedf", "dlx", "dlr", "dln",
              "dlclkp", "sdlclkp")


# ------------------------------------------------------------------------------
# Liberty and netlist
# ------------------------------------------------------------------------------

def read_liberty(path):
    directions, functions = {}, {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            directions[cell], functions[cell] = {}, {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin:
            directions[cell][pin] = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell and pin and "IQ" not in match.group(1):
            functions[cell][pin] = compile(match.group(1).replace("!", "~"), cell + pin, "eval")
    return directions, functions


def short(cell):
    return cell.split("__")[-1]


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = set(re.findall(r'^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+);', text, re.M))
        statement = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
        connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
        for match in statement.finditer(text):
            cell, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in connection.findall(body):
                net = net.strip()
                net = net[1:] if net.startswith("\\") else net
                if net:
                    pins[pin] = net
            self.insts[name] = (cell, pins)
            for pin, net in pins.items():
                kind = directions.get(cell)
                output = pin.startswith("dout") if kind is None else kind.get(pin) == "output"
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, inst):
        cell = self.insts[inst][0]
        return short(cell).startswith(SEQUENTIAL) or "sram" in cell

    def register(self, name):
        """A register by its RTL name; a one-bit vector may have lost its index."""
        found = [inst for inst in self.insts
                 if inst.split("$")[0] in (name, name.removesuffix("[0]")) and self.sequential(inst)]
        if len(found) != 1:
            raise SystemExit(f"eco_patch: register {name} found {len(found)} times")
        return found[0]

    def pin_net(self, inst, pin):
        return self.insts[inst][1][pin]

    def outputs(self, inst):
        return [net for pin, net in self.insts[inst][1].items() if self.driver.get(net) == (inst, pin)]


# ------------------------------------------------------------------------------
# Random simulation of the combinational logic
# ------------------------------------------------------------------------------

# Every register output, port and macro pin gets a random word keyed by its
# name, so two netlists with the same registers see the same state.
class Simulation:
    def __init__(self, netlist, functions, width=1024, seed=1, overrides=None):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.overrides = overrides or {}
        self.values = {}

    def source(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            key = ("port", net)
        else:
            inst, pin = driver
            key = ("cell", inst.split("$")[0], "Q" if pin == "Q_N" else pin)
        if key in self.overrides:
            value = self.overrides[key]
        else:
            digest = hashlib.sha256(repr((key, self.seed)).encode()).digest()
            value = random.Random(digest).getrandbits(self.width)
        return ~value & self.mask if driver and driver[1] == "Q_N" else value

    def combinational(self, inst):
        cell = self.netlist.insts[inst][0]
        return not self.netlist.sequential(inst) and bool(self.functions.get(cell))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or not self.combinational(driver[0]):
                self.values[current] = self.source(current)
                stack.pop()
                continue
            inst, pin = driver
            cell, pins = self.netlist.insts[inst]
            function = self.functions[cell][pin]
            missing = [n for p, n in pins.items() if p in function.co_names and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            env = {p: self.values[n] for p, n in pins.items() if p in function.co_names}
            self.values[current] = eval(function, {}, env) & self.mask
            stack.pop()
        return self.values[net]

    def q(self, register):
        inst = self.netlist.register(register)
        return self.value(self.netlist.pin_net(inst, "Q"))

    def next_state(self, inst):
        cell, pins = self.netlist.insts[inst]
        if "dlclkp" in short(cell):
            return self.value(pins["GATE"])
        data = self.value(pins["D"])
        if "DE" in pins:
            enable = self.value(pins["DE"])
            current = self.source(pins["Q"]) if "Q" in pins else 0
            return ((enable & data) | (~enable & current)) & self.mask
        return data


def registers(netlist):
    return {inst.split("$")[0]: inst for inst in netlist.insts
            if netlist.sequential(inst) and "sram" not in netlist.insts[inst][0]}


def compare(first, second, functions, seeds, overrides=None):
    """Registers whose next state differs between two netlists."""
    differ = set()
    for seed in seeds:
        a = Simulation(first, functions, seed=seed, overrides=overrides)
        b = Simulation(second, functions, seed=seed, overrides=overrides)
        ra, rb = registers(first), registers(second)
        for name in sorted(set(ra) & set(rb)):
            if a.next_state(ra[name]) != b.next_state(rb[name]):
                differ.add(name)
    return sorted(differ)


# ------------------------------------------------------------------------------
# Hookup search
# ------------------------------------------------------------------------------

def matching_nets(sim, target, care=None):
    """Nets equal to target or its complement where care is set."""
    care = sim.mask if care is None else care
    found = []
    for net, (inst, _) in sim.netlist.driver.items():
        if not sim.combinational(inst):
            continue
        value = sim.value(net)
        if (value ^ target) & care == 0:
            found.append((net, 0))
        elif (value ^ ~target) & care == 0:
            found.append((net, 1))
    return found


def root(netlist, found, many=False):
    """The matching net that no other matching net drives through a buffer."""
    nets = {net for net, _ in found}
    roots = []
    for net, inverted in found:
        inst, _ = netlist.driver[net]
        cell, pins = netlist.insts[inst]
        if short(cell).startswith(BUFFERS + INVERTERS) and pins.get("A") in nets:
            continue
        roots.append((net, inverted))
    if many and roots:
        return roots
    if len(roots) != 1:
        raise SystemExit(f"eco_patch: {len(roots)} root nets among {sorted(nets)[:8]}")
    return roots[0]


FORWARD = {}


def forward_registers(netlist, inst, limit=4000):
    if inst in FORWARD:
        return FORWARD[inst]
    FORWARD[inst] = forward_registers_uncached(netlist, inst, limit)
    return FORWARD[inst]


def forward_registers_uncached(netlist, inst, limit):
    seen, reached, todo = set(), set(), [inst]
    while todo and len(seen) < limit:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.sequential(current):
            reached.add(current.split("$")[0])
            continue
        for net in netlist.outputs(current):
            todo.extend(i for i, _ in netlist.loads[net] if "diode" not in netlist.insts[i][0])
    return reached


def split_loads(netlist, net, moves, parity=0):
    """Pins below net that leave it, with their polarity: whole buffer and
    inverter subtrees move when every pin under them moves."""
    moved, stays = [], False
    for inst, pin in netlist.loads[net]:
        cell = short(netlist.insts[inst][0])
        if cell.startswith("diode"):
            continue
        inverting = cell.startswith(INVERTERS)
        if cell.startswith(BUFFERS + INVERTERS):
            below, below_stays = split_loads(netlist, netlist.outputs(inst)[0], moves,
                                             parity ^ inverting)
            if not below_stays and below:
                moved.append((inst, pin, parity))
            else:
                moved.extend(below)
                stays = stays or below_stays
        elif pin not in ("SCD", "SCE") and moves(inst, pin):
            moved.append((inst, pin, parity))
        else:
            stays = True
    return moved, stays


def buffer_root(netlist, net):
    """Walk up through buffers, keeping the polarity."""
    inverted = 0
    while True:
        inst, _ = netlist.driver[net]
        cell, pins = netlist.insts[inst]
        if not short(cell).startswith(BUFFERS + INVERTERS):
            return net, inverted
        inverted ^= short(cell).startswith(INVERTERS)
        net = pins["A"]


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self):
        self.inputs = {}       # port -> existing net
        self.outputs = {}      # port -> [(inst, pin)] moved onto it
        self.logic = []        # Verilog lines
        self.flops = []        # (name, master, {pin: net}, domain template)
        self.anchored = []     # outputs whose driver sits beside the register it feeds

    def input(self, port, net):
        self.inputs[port] = net
        return port

    def output(self, port, expression, pins):
        self.outputs[port] = pins
        self.logic.append(f"  assign {port} = {expression};")

    def moved_output(self, port, expression, moved):
        """One output for each polarity that the moved pins need."""
        for polarity in (0, 1):
            pins = [(inst, pin) for inst, pin, p in moved if p == polarity]
            if pins:
                name = port if polarity == 0 else port + "_n"
                self.output(name, expression if polarity == 0 else f"~({expression})", pins)

    def verilog(self):
        ports = [f"  input  {p}" for p in self.inputs] + [f"  output {p}" for p in self.outputs]
        return ("module eco_patch (\n" + ",\n".join(ports) + "\n);\n" +
                "\n".join(self.logic) + "\nendmodule\n")


def polarity(name, inverted):
    return f"~{name}" if inverted else name


def build(netlist, functions, patch):
    sim = Simulation(netlist, functions)

    # Zone-width register and the frame's last column
    last_column = [f"last_column[{i}]" for i in range(5)]
    zone_width = [f"u_frame_control.zone_width[{i}]" for i in range(6)]
    for i in range(6):
        patch.input(f"zone_width_{i}", zone_width[i])
    for i in range(5):
        patch.input(f"last_column_{i}", last_column[i])
    patch.logic.append("  wire [5:0] zone_width = {" + ", ".join(f"zone_width_{i}" for i in reversed(range(6))) + "};")
    patch.logic.append("  wire [4:0] last_column = {" + ", ".join(f"last_column_{i}" for i in reversed(range(5))) + "};")

    # Register traffic biased toward the ZONE word, so that its write enable
    # and read select are seen often
    overrides = {}
    chance = lambda key, bits: random.Random(key).getrandbits(sim.width) if bits == 1 else (
        random.Random(key).getrandbits(sim.width) & random.Random(key + "+").getrandbits(sim.width)
        & random.Random(key + "++").getrandbits(sim.width))
    for side in ("ar_word", "aw_word"):
        for k in range(10):
            name = f"u_reg_block.{side}[{k}]"
            bits = chance(name, 1 if k in (0, 1) else 3)
            overrides[("cell", name, "Q")] = bits
    for name in ("s_axil_rvalid", "s_axil_bvalid", "table_wait", "tbl_req", "tbl_release", "ar_held"):
        overrides[("cell", f"u_reg_block.{name}", "Q")] = chance(name, 3)
    for name in ("aw_held", "w_held"):
        overrides[("cell", f"u_reg_block.{name}", "Q")] = ~chance(name, 3) & sim.mask
    biased = Simulation(netlist, functions, overrides=overrides)

    # Write enable of ZONE, from the hold select of the existing fields
    hold = None
    for field, data_bit in [(f"u_reg_block.zone_first[{i}]", i) for i in range(6)] + \
                           [(f"u_reg_block.zone_count[{i}]", 8 + i) for i in range(6)]:
        inst = netlist.register(field)
        d = biased.value(netlist.pin_net(inst, "D"))
        q = biased.q(field)
        w = biased.q(f"u_reg_block.tbl_wdata[{data_bit}]")
        care = q ^ w
        found = set(matching_nets(biased, d ^ w, care))
        hold = found if hold is None else hold & found
    hold_net, hold_inverted = root(netlist, sorted(hold))
    patch.input("zone_hold", hold_net)
    for i in range(6):
        patch.input(f"write_data_{i}", netlist.pin_net(netlist.register(f"u_reg_block.tbl_wdata[{16 + i}]"), "Q"))
        patch.flops.append((f"u_reg_block.zone_width[{i}]$_DFFE_PN0P_", "sky130_fd_sc_hd__sdfrtp_1",
                            {"D": f"port:zone_width_next_{i}", "Q": zone_width[i]},
                            "u_reg_block.zone_first[0]"))
        patch.output(f"zone_width_next_{i}",
                     f"{polarity('zone_hold', hold_inverted)} ? zone_width[{i}] : write_data_{i}", [])
    patch.logic.append("  wire [4:0] last_column_decrement = zone_width[4:0] - 5'd1;")
    for i in range(5):
        patch.flops.append((f"u_frame_control.last_column[{i}]$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1",
                            {"D": f"port:last_column_next_{i}", "Q": last_column[i]},
                            "u_frame_control.first_row[0]"))
        patch.output(f"last_column_next_{i}", f"zone_width[5] | last_column_decrement[{i}]", [])

    # Read data of ZONE bits 21:16
    ar = [biased.q(f"u_reg_block.ar_word[{k}]") for k in range(10)]
    zone_word = biased.mask
    for k in range(9):
        zone_word &= ar[k] if k in (0, 1) else ~ar[k]
    register_read = (biased.q("u_reg_block.ar_held") & ~biased.q("u_reg_block.s_axil_rvalid")
                     & ~biased.q("u_reg_block.s_axil_bvalid") & ~biased.q("u_reg_block.table_wait")
                     & ~ar[9]) & biased.mask
    found = matching_nets(biased, zone_word & register_read)
    word_found = matching_nets(biased, zone_word)
    read_found = matching_nets(biased, register_read)
    if found:
        zone_read, zone_read_inverted = root(netlist, found, True)[0]
        patch.input("zone_read", zone_read)
        zone_read_expression = polarity("zone_read", zone_read_inverted)
    elif word_found and read_found:
        word_net, word_inverted = root(netlist, word_found, True)[0]
        read_net, read_inverted = root(netlist, read_found, True)[0]
        patch.input("zone_word", word_net)
        patch.input("register_read", read_net)
        zone_read_expression = f"({polarity('zone_word', word_inverted)} & {polarity('register_read', read_inverted)})"
    else:
        names = {"ar_held": "u_reg_block.ar_held", "rvalid": "u_reg_block.s_axil_rvalid",
                 "bvalid": "u_reg_block.s_axil_bvalid", "table_wait": "u_reg_block.table_wait"}
        for port, name in names.items():
            patch.input(port, netlist.pin_net(netlist.register(name), "Q"))
        for k in range(10):
            patch.input(f"ar_word_{k}", netlist.pin_net(netlist.register(f"u_reg_block.ar_word[{k}]"), "Q"))
        patch.logic.append("  wire [9:0] ar_word = {" + ", ".join(f"ar_word_{k}" for k in reversed(range(10))) + "};")
        patch.logic.append("  wire zone_read = ar_held & ~rvalid & ~bvalid & ~table_wait & ~ar_word[9]"
                           " & (ar_word[8:0] == 9'h003);")
        zone_read_expression = "zone_read"
    for i in range(6):
        inst = netlist.register(f"u_reg_block.s_axil_rdata[{16 + i}]")
        patch.input(f"read_data_{i}", netlist.pin_net(inst, "D"))
        patch.output(f"read_data_next_{i}", f"read_data_{i} | ({zone_read_expression} & zone_width[{i}])",
                     [(inst, "D")])

    # Lane mask at the next-step registers
    # With two groups the group register is the last-group flag, under that name
    patch.input("term_group", netlist.pin_net(netlist.register("u_delay_unit.u_coherence_terms.last_group"), "Q"))
    patch.logic.append(f"  wire [{LANES - 1}:1] lane_open;")
    for lane in range(1, LANES):
        patch.logic.append(f"  assign lane_open[{lane}] = {{term_group, 4'd{lane}}} <= last_column;")

    # Each lane select reaches the 12 multiplexers of its lane in all four
    # bank groups. On its decoder's gate (a _4 at most) it carried up to
    # 1,000 fF, with 6.6 ns of slew (E26).
    for lane in range(1, LANES):
        patch.logic.append(f"  wire lane_select_{lane};")
        patch.logic.append(f"  sky130_fd_sc_hd__buf_12 select_buffer_{lane} (.A(lane_open[{lane}]), "
                           f".X(lane_select_{lane}));")

    # A masked lane loads lane 0's word. The multiplexers are placed as cells,
    # one per word bit, since the mapper would build each from two gates, and
    # each sits beside its register. Placed by their nets (E08, E09), they
    # stood up to 200 um away, and their outputs broke the antenna rule.
    def next_delay(lane, bank, bit):
        return netlist.register(f"u_delay_unit.u_coherence_terms.next_delay[{(lane * BANKS + bank) * DELAY_BITS + bit}]")

    for bank in range(BANKS):
        for bit in WORD_BITS:
            patch.input(f"donor_{bank}_{bit}", netlist.pin_net(next_delay(0, bank, bit), "D"))
            # Each donor bit reaches 15 lanes over about 1.5 mm. Left on its
            # base gate (E09) it carried up to 990 fF, with 18 ns of slew.
            patch.logic.append(f"  wire donor_strong_{bank}_{bit};")
            patch.logic.append(f"  sky130_fd_sc_hd__buf_8 donor_buffer_{bank}_{bit} (.A(donor_{bank}_{bit}), "
                               f".X(donor_strong_{bank}_{bit}));")
    for lane in range(1, LANES):
        for bank in range(BANKS):
            for bit in WORD_BITS:
                inst = next_delay(lane, bank, bit)
                patch.input(f"delay_{lane}_{bank}_{bit}", netlist.pin_net(inst, "D"))
                port = f"masked_{lane}_{bank}_{bit}"
                patch.outputs[port] = [(inst, "D")]
                patch.anchored.append(port)
                patch.logic.append(f"  sky130_fd_sc_hd__mux2_1 lane_{lane}_{bank}_{bit} (.A0(donor_strong_{bank}_{bit}), "
                                   f".A1(delay_{lane}_{bank}_{bit}), .S(lane_select_{lane}), .X({port}));")

    # Image FIFO write, skip and row mark
    found = matching_nets(sim, sim.q("u_output_stage.valid_stage[8]") & sim.q("u_output_stage.q_stage[8]"))
    write_net, write_inverted = root(netlist, found)
    patch.input("pixel_done", write_net)
    patch.logic.append(f"  wire done = {polarity('pixel_done', write_inverted)};")
    for k in range(5):
        patch.input(f"write_column_{k}", netlist.pin_net(netlist.register(f"u_output_stage.write_column[{k}]"), "Q"))
    patch.logic.append("  wire [4:0] write_column = {" + ", ".join(f"write_column_{k}" for k in reversed(range(5))) + "};")
    patch.logic.append("  wire column_masked = write_column > last_column;")
    fifo_loads = lambda inst, pin: all(r.startswith("u_image_fifo.") for r in forward_registers(netlist, inst))
    moved, _ = split_loads(netlist, write_net, fifo_loads, write_inverted)
    patch.moved_output("pixel_write", "done & ~column_masked", moved)

    # The skip is registered from the Q lookup one stage ahead
    for name in ("valid_stage", "q_stage"):
        patch.input(f"{name}_7", netlist.pin_net(netlist.register(f"u_output_stage.{name}[7]"), "Q"))
    patch.flops.append(("u_output_stage.pixel_skip$_DFF_PN0_", "sky130_fd_sc_hd__sdfrtp_1",
                        {"D": "port:skip_next", "Q": "pixel_skip"}, "u_output_stage.valid_stage[8]"))
    patch.output("skip_next", "valid_stage_7 & q_stage_7 & column_masked", [])
    patch.input("skip", "pixel_skip")

    mark_nets = {netlist.pin_net(netlist.register(f"u_image_fifo.g_entry[{e}].entry_value[32]"), "D")
                 for e in range(2 * LANES)}
    mark_roots = {buffer_root(netlist, net) for net in mark_nets}
    if len(mark_roots) != 1:
        raise SystemExit(f"eco_patch: row mark comes from {mark_roots}")
    mark_net, mark_inverted = mark_roots.pop()
    entry_loads = lambda inst, pin: pin == "D" and re.match(r"u_image_fifo\.g_entry\[\d+\]\.entry_value\[32\]",
                                                            inst.split("$")[0]) is not None
    moved, _ = split_loads(netlist, mark_net, entry_loads, mark_inverted)
    patch.moved_output("row_mark", "write_column == last_column", moved)

    # The skip goes into the low credit bits ahead of the base adder, on the
    # registers' own outputs, since the adder's other operand, pop, carries
    # m_img_tready's input delay. Placed after the adder (E07), a 6-bit
    # incrementer missed setup by 0.88 ns on credit[2] to credit[5] after
    # resizing. Bits 4 and 5 stay as they are at the adder's input, since
    # the credit check (credit >= 16, which decides the reserve that the
    # adder subtracts) shares their gates.
    credit_registers = {f"u_image_fifo.credit[{k}]" for k in range(6)}

    def only_credit(inst):
        reached = forward_registers(netlist, inst)
        return bool(reached) and reached <= credit_registers

    for k in range(4):
        patch.input(f"credit_{k}", netlist.pin_net(netlist.register(f"u_image_fifo.credit[{k}]"), "Q"))
    patch.logic.append("  wire [3:0] credit_low = {" + ", ".join(f"credit_{k}" for k in reversed(range(4))) + "};")
    patch.logic.append("  wire [4:0] credit_low_sum = {1'b0, credit_low} + {4'd0, skip};")
    for k in range(4):
        q = netlist.pin_net(netlist.register(f"u_image_fifo.credit[{k}]"), "Q")
        pins, other = [], []
        for inst, pin in netlist.loads[q]:
            if pin in ("SCD", "SCE") or "diode" in netlist.insts[inst][0]:
                continue
            reached = forward_registers(netlist, inst)
            if only_credit(inst):
                pins.append((inst, pin))
            elif reached & credit_registers:
                other.append(inst)
        if other or not pins:
            raise SystemExit(f"eco_patch: credit[{k}] feeds the adder through shared gates {other}")
        patch.output(f"credit_plus_{k}", f"credit_low_sum[{k}]", pins)

    # Bits 4 and 5 of the base adder are an early two-bit value X (the
    # register bits less the reserve) plus the late carry out of the low
    # bits, cin: b4 = X4 ^ cin, b5 = X5 ^ (X4 & cin). The skip's carry k is
    # added to X, and two new last gates take the base's late net again, so
    # that the path from m_img_tready keeps the base's depth. Added after
    # the adder instead (E08), k cost 0.3 to 1.1 ns on that path.
    d = [netlist.pin_net(netlist.register(f"u_image_fifo.credit[{k}]"), "D") for k in range(6)]
    q = [sim.q(f"u_image_fifo.credit[{k}]") for k in range(6)]
    pop = sim.value(d[0]) ^ q[0]
    cin = pop & q[0] & q[1] & q[2] & q[3] & sim.mask

    def inputs(net):
        inst, out = netlist.driver[net]
        return [n for p, n in netlist.insts[inst][1].items() if p != out]

    def same(net, target):
        value = sim.value(net)
        return 0 if value == target else 1 if value == ~target & sim.mask else None

    def cone_of(net, depth):
        found, frontier = [], [net]
        for _ in range(depth):
            frontier = [n for f in frontier if f in netlist.driver and sim.combinational(netlist.driver[f][0])
                        for n in inputs(f)]
            found += [n for n in frontier if n not in found]
        return found

    x4_target = sim.value(d[4]) ^ cin
    late = [(n, same(n, cin)) for n in inputs(d[4]) if same(n, cin) is not None]
    if len(late) == 1 and len(inputs(d[4])) == 2:
        late_net, late_inverted = late[0]
        x4_net = next(n for n in inputs(d[4]) if n != late_net)
        late_gate = None
    else:
        # The mapper can fold cin's last AND into the gates of bit 4 (R21:
        # nand2 of nand3 and a21o on credit[3], the low carry and X4). The
        # patch then builds cin from the low carry and credit[3] itself.
        cone = cone_of(d[4], 3)
        q3_net = netlist.pin_net(netlist.register("u_image_fifo.credit[3]"), "Q")
        carry = [(n, same(n, pop & q[0] & q[1] & q[2] & sim.mask)) for n in cone]
        carry = [(n, inverted) for n, inverted in carry if inverted is not None]
        if not carry:
            raise SystemExit(f"eco_patch: bit 4 of the credit adder is not X4 ^ cin ({inputs(d[4])})")
        late_net, late_inverted = carry[0][0], 0
        late_gate = (carry[0][1], q3_net)
        x4_net = next((n for n in cone if same(n, x4_target) is not None), None)
        if x4_net is None:
            raise SystemExit("eco_patch: no X4 net in the cone of credit[4]")
    x4_inverted = same(x4_net, x4_target)
    if x4_inverted is None:
        raise SystemExit("eco_patch: no X4 net at bit 4 of the credit adder")
    x5_target = sim.value(d[5]) ^ (x4_target & cin)
    cone, frontier = set(), [d[5]]
    for _ in range(4):
        frontier = [n for net in frontier if net in netlist.driver and sim.combinational(netlist.driver[net][0])
                    for n in inputs(net)]
        cone.update(frontier)
    found = [(n, same(n, x5_target), 0) for n in sorted(cone) if same(n, x5_target) is not None]
    found += [(n, same(n, x5_target ^ x4_target), 1) for n in sorted(cone)
              if same(n, x5_target ^ x4_target) is not None]
    if not found:
        raise SystemExit("eco_patch: no X5 net in the cone of credit[5]")
    x5_net, x5_inverted, x5_with_x4 = found[0]
    if late_gate is None:
        patch.input("credit_late", late_net)
    else:
        patch.input("credit_carry", late_net)
        patch.input("credit_3_late", late_gate[1])
        patch.logic.append(f"  wire credit_late = {polarity('credit_carry', late_gate[0])} & credit_3_late;")
    patch.input("credit_x4_source", x4_net)
    patch.input("credit_x5_source", x5_net)
    patch.logic.append(f"  wire credit_x4 = {polarity('credit_x4_source', x4_inverted)};")
    patch.logic.append(f"  wire credit_x5 = {polarity('credit_x5_source', x5_inverted)}"
                       + (" ^ credit_x4;" if x5_with_x4 else ";"))
    patch.logic.append("  wire credit_x4_new = credit_x4 ^ credit_low_sum[4];")
    patch.logic.append("  wire credit_x5_new = credit_x5 ^ (credit_x4 & credit_low_sum[4]);")
    patch.logic.append("  wire credit_x5_carried = credit_x5_new ^ credit_x4_new;")
    # The late net is cin itself or its complement
    bit4 = "xor2_1" if not late_inverted else "xnor2_1"
    bit4_out = "X" if not late_inverted else "Y"
    one, zero = ("credit_x5_carried", "credit_x5_new") if not late_inverted else ("credit_x5_new", "credit_x5_carried")
    patch.logic.append(f"  sky130_fd_sc_hd__{bit4} credit_bit_4 (.A(credit_x4_new), .B(credit_late), "
                       f".{bit4_out}(credit_returned_4));")
    patch.logic.append(f"  sky130_fd_sc_hd__mux2_1 credit_bit_5 (.A0({zero}), .A1({one}), .S(credit_late), "
                       f".X(credit_returned_5));")
    patch.outputs["credit_returned_4"] = [(netlist.register("u_image_fifo.credit[4]"), "D")]
    patch.outputs["credit_returned_5"] = [(netlist.register("u_image_fifo.credit[5]"), "D")]
    # These two gates sit beside their registers, not in a room
    patch.anchored += ["credit_returned_4", "credit_returned_5"]
    return overrides


# ------------------------------------------------------------------------------
# Mapping and edit list
# ------------------------------------------------------------------------------

def synthesize(patch, folder, liberty, dont_use):
    source = folder / "eco_patch.v"
    mapped = folder / "eco_patch_mapped.v"

    # Every cell costs one in a copy of the Liberty, so the mapper counts cells
    unit_area = folder / "unit_area.lib"
    unit_area.write_text(re.sub(r"(?m)^(\s*area\s*:\s*)[0-9.]+", r"\g<1>1.0", Path(liberty).read_text()))
    source.write_text(patch.verilog())
    # Only the smallest drive of each function, since every cell costs the same
    strong = [f"sky130_fd_sc_hd__*_{drive}" for drive in (2, 4, 6, 8, 12, 16)]
    excluded = " ".join(f"-dont_use {cell}" for cell in list(dont_use) + strong)
    script = (f"read_liberty -lib {liberty}; read_verilog {source}; synth -top eco_patch -flatten; "
              f"abc -liberty {unit_area} {excluded} ; opt_clean -purge; "
              f"hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO; "
              f"stat -liberty {liberty}; write_verilog -noattr {mapped}")
    with open(folder / "eco_patch_yosys.log", "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=log, stderr=subprocess.STDOUT)
    return mapped


def read_mapped(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r'^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = dict((p, n.strip().lstrip("\\").strip())
                    for p, n in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3)))
        cells.append((match.group(1), pins))
    assigns = re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', text)
    return cells, assigns


def edits(patch, cells, assigns):
    """Tcl edit list and the same edits as data for the self-check."""
    nets = dict(patch.inputs)
    alias = dict(assigns)
    counter = iter(range(1, 1 << 30))

    def net_of(name):
        while name in alias and name not in nets:
            name = alias[name]
        if name not in nets:
            nets[name] = f"eco_net_{next(counter)}"
        return nets[name]

    for port in patch.outputs:
        nets[port] = net_of(alias.get(port, port)) if port in alias else f"eco_{port}"
    new_cells = []
    for index, (master, pins) in enumerate(cells, 1):
        new_cells.append((f"eco_cell_{index}", master, {pin: net_of(net) for pin, net in pins.items()}))
    flops = []
    for name, master, pins, template in patch.flops:
        flops.append((name, master, {pin: nets[net[5:]] if net.startswith("port:") else net
                                     for pin, net in pins.items()}, template))
    moves = [(inst, pin, nets[port]) for port, pins in patch.outputs.items() for inst, pin in pins]

    created = sorted({net for net in nets.values() if net.startswith("eco_")} |
                     {net for *_, pins, _ in flops for net in pins.values()})
    lines = [f"eco_net {{{net}}}" for net in created]
    for name, master, pins, template in flops:
        lines.append(f"eco_flop {{{name}}} {master} {{{template}}} {{" +
                     " ".join(f"{pin} {{{net}}}" for pin, net in pins.items()) + "}")
    for name, master, pins in new_cells:
        lines.append(f"eco_cell {name} {master} {{" +
                     " ".join(f"{pin} {{{net}}}" for pin, net in pins.items()) + "}")
    for inst, pin, net in moves:
        lines.append(f"eco_move {{{inst}}} {pin} {{{net}}}")
    return lines, flops, new_cells, moves


def apply(netlist, directions, flops, new_cells, moves):
    """The same edits on the parsed netlist, for the self-check."""
    def connect(inst, pin, net):
        cell, pins = netlist.insts[inst]
        old = pins.get(pin)
        if old is not None and (inst, pin) in netlist.loads[old]:
            netlist.loads[old].remove((inst, pin))
        pins[pin] = net
        if directions.get(cell, {}).get(pin) == "output":
            netlist.driver[net] = (inst, pin)
        else:
            netlist.loads[net].append((inst, pin))
    for name, master, pins, *_ in flops + [cell + (None,) for cell in new_cells]:
        netlist.insts[name] = (master, {})
        for pin, net in pins.items():
            connect(name, pin, net)
    for inst, pin, net in moves:
        connect(inst, pin, net)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the start database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--check-only", action="store_true",
                        help="compare the netlist with the synthesized one and stop")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    directions, functions = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, directions)
    synthesized = Netlist(args.synth, directions)
    seeds = range(1, args.seeds + 1)

    if args.check_only:
        differ = compare(netlist, synthesized, functions, seeds)
        for name in differ:
            print(f"differs: {name}")
        print(f"Registers differing from the synthesized netlist: {len(differ)}")
        return 1 if differ else 0

    new = sorted(set(registers(synthesized)) - set(registers(netlist)))
    print(f"New registers in the synthesized netlist: {len(new)}")

    patch = Patch()
    overrides = build(netlist, functions, patch)
    mapped = synthesize(patch, folder, args.liberty, args.dont_use.split())
    cells, assigns = read_mapped(mapped)
    lines, flops, new_cells, moves = edits(patch, cells, assigns)

    apply(netlist, directions, flops, new_cells, moves)
    made = {name.split("$")[0] for name, *_ in patch.flops}
    if made != set(new):
        raise SystemExit(f"eco_patch: new registers {sorted(set(new) ^ made)} not matched")
    differ = compare(netlist, synthesized, functions, seeds)
    differ += compare(netlist, synthesized, functions, seeds, overrides)
    for name in differ:
        print(f"differs after the patch: {name}")
    if differ:
        raise SystemExit(f"eco_patch: {len(differ)} registers still differ")

    counts = collections.Counter(short(master) for _, master, _ in new_cells)
    counts.update(short(master) for _, master, _, _ in patch.flops)
    for port in patch.anchored:
        (register, pin), = patch.outputs[port]
        net = next(net for inst, moved_pin, net in moves if (inst, moved_pin) == (register, pin))
        drivers = [name for name, master, pins in new_cells
                   if any(directions.get(master, {}).get(p) == "output" and n == net for p, n in pins.items())]
        if len(drivers) != 1:
            raise SystemExit(f"eco_patch: output {port} has drivers {drivers}")
        lines.append(f"eco_anchor {drivers[0]} {{{register}}}")
    (folder / "eco_edits.tcl").write_text("\n".join(lines) + "\n")
    print(f"Patch cells: {sum(counts.values())} ({len(patch.flops)} flops, {len(new_cells)} gates)")
    for master, count in sorted(counts.items()):
        print(f"  {master:<16} {count:4d}")
    print(f"Load pins moved: {len(moves)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
