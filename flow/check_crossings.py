#!/usr/bin/env python3
# Clock crossing check of the flat netlist

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict


class Allowed:
    def __init__(self, row, source, sink, kind, to=None):
        self.row = row
        self.kind = kind
        self.source = re.compile(source)
        self.sink = re.compile(sink)
        self.to = to

    def admits(self, source_names, sink_names, domain):
        return (any(self.source.search(n) for n in source_names)
                and any(self.sink.search(n) for n in sink_names)
                and self.to in (None, domain))


class Row:
    def __init__(self, row, source, stages):
        self.row = row
        self.source = re.compile(source)
        self.stages = stages


# Crossings allowed by a row of the crossing table without a synchronizer
# A source of the form memory:<cell> stands for the contents of a distributed RAM, and a block RAM
# with its ports on two clocks is matched as sink and source by its own cell name. Yosys names
# some registers after a neighbouring net, so the bridge write flag, the read command and the MAC
# address are matched on one side and the receiving domain.
FIFOS = [
    ("Elastic FIFO (8)", r"(left|right)\.g_antenna\[\d\]\.elastic"),
    ("Report FIFO, 32 x 34", r"reports\.crossing"),
    ("Capture FIFO, 1,024 x 16", r"capture\.capture_fifo"),
    ("Read-out FIFO, 1,024 x 16", r"capture\.readout_fifo"),
    ("Receive frame FIFO", r"bus\.frame_fifo"),
]

ALLOWED = [Allowed(row, rf"^(memory:)?{path}\.memory\.", rf"^{path}\.", "FIFO memory")
           for row, path in FIFOS] + [
    Allowed("Register bridges", r"^bus\.((aw|ar)?addr|wdata)\b",
            r"^bus\.(\w+_bridge\.(reg_address|reg_wdata)|hram_addr)\b", "held bus"),
    Allowed("Register bridges", r"", r"^bus\.\w+_bridge\.write_presented", "held bus"),
    Allowed("Register bridges", r"^bus\.\w+_bridge\.answer_(data|error)\b", r"", "held bus",
            to="clk_host"),
    Allowed("Read command", r"^(bus\.readout\.)?read_(address|bytes)\b", r"", "held bus",
            to="clk_hram"),
    Allowed("Own MAC address for the receive filter", r"^bus\.own_address\.held\b", r"",
            "held bus", to="rgmii_rxc"),
    Allowed("CK enable of the HyperRAM clock registers", r"^hram\.ck_enable\b",
            r"^hram\.clock_(true|complement)\.D0$", "phase-related clocks"),
    Allowed("DQ and RWDS output bits, delay load and step",
            r"^hram\.(dq_rise_2|dq_fall_2|rwds_rise_2)\b",
            r"^hram\.(g_dq\[\d\]\.output_register|strobe_output)\.D[01]$", "phase-related clocks"),
    Allowed("DQ and RWDS output bits, delay load and step", r"^hram\.delay_(loadn|move)\b",
            r"^hram\.(g_dq\[\d\]\.input_delay|strobe_delay)\.(LOADN|MOVE)$", "phase-related clocks"),
    Allowed("DQ and RWDS samples", r"^hram\.(g_dq\[\d\]\.input_register|strobe_input)\.Q[01]$",
            r"^hram\.(dq_q[01]|rwds_q[01])\b", "phase-related clocks"),
    Allowed("Side reset, edge clock stop, divider reset", r"^(left|right)\.watch\.div_rst\b",
            r"^(left|right)\.(divider|g_lane\[\d\]\.gearing)\.RST$", "primitive input"),
    Allowed("Side reset, edge clock stop, divider reset", r"^(left|right)\.watch\.eclk_stop\b",
            r"^(left|right)\.eclk_sync\.STOP$", "primitive input"),
    Allowed("Clock activity of each side", r"^rst_power\b", r"^(left|right)\.(watch\.)?activity",
            "counter reset"),
    Allowed("Receive clock activity", r"^rst_power\b", r"^bus\.rx_watch\.activity",
            "counter reset"),
]

# Rows of the level and toggle synchronizers, matched on the source net
ROWS = [Row(row, rf"^{path}\.(rd|wr)_gray\b", 2) for row, path in FIFOS] + [
    Row("Slot marker (8)", r"^(left|right)\.g_antenna\[\d\]\.marker_sync\.toggle\b", 2),
    Row("Link ready (8)", r"^(left|right)\.ready_level\b", 2),
    Row("Clock activity of each side", r"^(left|right)\.(watch\.)?activity\b", 3),
    Row("Report acknowledge", r"^reports\.sent_to_dsp\.toggle\b", 2),
    Row("Slot start for the lost-slot reports", r"^reports\.slot_to_host\.toggle\b", 2),
    Row("``mdio`` read data", r"^mdio$", 2),
    Row("Frame sync", r"^frame_sync$", 2),
    Row("Register bridges", r"^bus\.\w+_bridge\.(request|answer)\b", 2),
    Row("Capture burst mark", r"^capture\.burst_to_hram\.toggle\b", 2),
    Row("Capture open", r"^capture\.(writer\.capture_)?open\b", 2),
    Row("HyperRAM side busy", r"^capture\.(sequencer\.)?(hram_)?busy\b", 2),
    Row("Read command", r"^(bus\..*\bread_request|capture\.(sequencer\.read_)?acknowledge)\b", 2),
    Row("Capture armed or running, HyperRAM initialized",
        r"^capture\.(busy_at_dsp|ready_at_hram|writer\.capture_busy)\b", 3),
    Row("Receive FIFO full drop event", r"^bus\.full_drop_sync\.toggle\b", 2),
    Row("Own MAC address for the receive filter",
        r"^bus\.own_address\.(send|send_last|acknowledge)\b", 2),
    Row("Receive clock activity", r"^bus\.rx_watch\.activity\b", 3),
    Row("Report sender idle", r"^reports\.sender_idle\b", 2),
    Row("DSP PLL lock for ``CLOCKS``", r"^dsp_lock\b", 2),
]

# Input pins that are not crossings
# The flash returns MISO on the clock that the host domain drives out through USRMCLK.
SYNCHRONOUS_PINS = {"flash_miso": "sampled on the host clock that drives the flash clock"}

COMBINATIONAL = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "CCU2C": {"S0": ["A0", "B0", "C0", "D0", "CIN"],
              "S1": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
              "COUT": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]},
    "$_TBUF_": {"Y": ["A", "E"]},
    "DELAYF": {"Z": ["A"]},
    "DELAYG": {"Z": ["A"]},
    "DCCA": {"CLKO": ["CLKI"]},
}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"), "CLKDIVF": ("CLKI", "CDIVX")}
PLL_CLOCKS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
ASYNC_OUTPUTS = {"EHXPLLL": ("LOCK", "INTLOCK"), "DELAYF": ("CFLAG",)}
IGNORED = ("$check", "$scopeinfo", "$print")
DSP_BLOCKS = ("MULT18X18D", "ALU54B")
DDR_INPUTS = ("IDDRX1F", "IDDRX2F")
DDR_OUTPUTS = ("ODDRX1F", "ODDRX2F")
AUTONAME = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D|ALU54B)_|\$")


class Undecided(Exception):
    pass


def is_constant(bit):
    return isinstance(bit, str)


def lut_inputs(cell):
    init = cell["parameters"].get("INIT", "")
    ports = ["A", "B", "C", "D"]
    if len(init) != 16 or not set(init) <= {"0", "1"}:
        return ports
    value = [init[15 - k] for k in range(16)]
    return [port for i, port in enumerate(ports)
            if any(value[k] != value[k | (1 << i)] for k in range(16) if not k & (1 << i))]


def width(value):
    return int(value, 2) if value and set(str(value)) <= {"0", "1"} else 0


class Netlist:
    def __init__(self, netlist, top, synchronous_pins):
        if top not in netlist.get("modules", {}):
            raise Undecided(f"module {top} is not in the netlist")
        module = netlist["modules"][top]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        self.outside_pins = {}
        self.names = defaultdict(list)

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if is_constant(bit):
                    continue
                if port["direction"] in ("input", "inout"):
                    self.pins[bit] = name
                if port["direction"] in ("output", "inout"):
                    self.loads[bit].append((None, name))
        self.synchronous_pins = synchronous_pins

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise Undecided(f"cell {name} ({cell['type']}) has no direction for port {port}")
                for bit in bits:
                    if is_constant(bit):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))

        for name, net in module["netnames"].items():
            hidden = net.get("hide_name", 0) or name.startswith("$")
            for index, bit in enumerate(net["bits"]):
                if not is_constant(bit):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names[bit].append((hidden, bool(AUTONAME.search(name)), len(name), label, name))
        for labels in self.names.values():
            labels.sort()

        self.io_pins = []
        self.clock_memo = {}
        self.domains = {}
        self.cone_memo = {}
        self.interned = {}

    # Names

    def name(self, key):
        if isinstance(key, str):
            return key
        labels = self.names.get(key)
        if labels:
            return labels[0][3]
        driver = self.driver.get(key)
        return f"{driver[0]}.{driver[1]}" if driver else f"net {key}"

    def all_names(self, key):
        if isinstance(key, str):
            return [key]
        found = [label[4] for label in self.names.get(key, [])]
        driver = self.driver.get(key)
        if driver:
            found.append(f"{driver[0]}.{driver[1]}")
        return found

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits else "0"

    # Clock domains

    def clock_domain(self, bit):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        start = bit
        seen = set()
        while True:
            if is_constant(bit):
                raise Undecided(f"constant clock {bit} at {self.name(start)}")
            if bit in seen:
                raise Undecided(f"clock loop at {self.name(start)}")
            seen.add(bit)
            if bit in self.pins:
                domain = self.pins[bit]
                self.domains.setdefault(domain, {"root": f"pin {domain}", "group": domain})
                break
            driver = self.driver.get(bit)
            if driver is None:
                raise Undecided(f"clock {self.name(start)} is not driven")
            cell, port = driver
            kind = self.cells[cell]["type"]
            if kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][1]:
                bit = self.pin(cell, CLOCK_BUFFERS[kind][0])
                continue
            if kind == "EHXPLLL" and port in PLL_CLOCKS:
                domain = self.name(bit)
                self.domains.setdefault(domain, {"root": f"{cell}.{port}", "group": cell})
                break
            if kind == "DCSC" and port == "DCSOUT":
                inputs = {self.clock_domain(self.pin(cell, p)) for p in ("CLK0", "CLK1")
                          if not is_constant(self.pin(cell, p))}
                groups = {self.domains[d]["group"] for d in inputs}
                domain = self.name(bit)
                self.domains.setdefault(domain, {"root": f"{cell}.{port}",
                                                 "group": "/".join(sorted(groups)),
                                                 "selects": inputs})
                break
            raise Undecided(f"clock {self.name(start)} comes from {kind} {cell}.{port}")
        self.clock_memo[start] = domain
        return domain

    def cell_domain(self, cell, port):
        return self.clock_domain(self.pin(cell, port))

    # Domain of a source that ends a cone

    def source_domain(self, key):
        if isinstance(key, str):
            cell = key.split(":", 1)[1]
            return self.cell_domain(cell, "WCK")
        if key in self.pins:
            return f"pin {self.pins[key]}"
        cell, port = self.driver[key]
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return self.cell_domain(cell, "CLK")
        if kind in DDR_INPUTS or kind in DDR_OUTPUTS:
            return self.cell_domain(cell, "SCLK")
        if kind in ("DP16KD", "PDPW16KD"):
            return self.ram_ports(cell)[port]
        if kind in DSP_BLOCKS:
            return self.dsp_domain(cell)
        if port in ASYNC_OUTPUTS.get(kind, ()):
            return f"async {self.name(key)}"
        raise Undecided(f"no domain for {kind} {cell}.{port}")

    def dsp_domain(self, cell):
        clocks = {self.clock_domain(bits[0]) for port, bits in self.cells[cell]["connections"].items()
                  if re.fullmatch(r"CLK\d", port) and not is_constant(bits[0])}
        if len(clocks) > 1:
            raise Undecided(f"{cell} is clocked by {sorted(clocks)}")
        return clocks.pop() if clocks else None

    def ram_ports(self, cell):
        """Domain of each pin of a block RAM."""
        item = self.cells[cell]
        params = item["parameters"]
        wide = item["type"] == "PDPW16KD" or 36 in (width(params.get("DATA_WIDTH_A")),
                                                     width(params.get("DATA_WIDTH_B")))
        clock = {"A": "CLKA", "B": "CLKB"} if item["type"] == "DP16KD" else {"A": "CLKW", "B": "CLKR"}
        domain = {side: (None if is_constant(self.pin(cell, pin)) else self.cell_domain(cell, pin))
                  for side, pin in clock.items()}
        found = {}
        for port in item["connections"]:
            if port in clock.values():
                continue
            if item["type"] == "PDPW16KD":
                side = "A" if re.match(r"(DI|ADW|BE|CEW|CSW)", port) else "B"
            elif wide and re.match(r"(DI|DO)", port):
                side = "A" if port.startswith("DI") else "B"
            else:
                side = "A" if port.endswith("A") or re.search(r"A\d+$", port) else "B"
            found[port] = domain[side]
        return found

    # Combinational fan-in

    def expand(self, bit):
        """Inputs to follow and sources met at this bit."""
        if is_constant(bit):
            return [], ()
        if bit in self.pins:
            name = self.pins[bit]
            if name in self.synchronous_pins:
                self.outside_pins.setdefault(name, self.synchronous_pins[name])
                return [], ()
            return [], (bit,)
        driver = self.driver.get(bit)
        if driver is None:
            raise Undecided(f"net {self.name(bit)} is not driven")
        cell, port = driver
        item = self.cells[cell]
        kind = item["type"]
        inputs = item["connections"]
        if kind == "LUT4":
            return [inputs[p][0] for p in lut_inputs(item) if p in inputs], ()
        if kind in COMBINATIONAL and port in COMBINATIONAL[kind]:
            return [inputs[p][0] for p in COMBINATIONAL[kind][port] if p in inputs], ()
        if kind == "TRELLIS_DPR16X4":
            return list(inputs["RAD"]), (f"memory:{cell}",)
        if kind in DSP_BLOCKS and self.dsp_domain(cell) is None:
            return [bit for p, bits in inputs.items()
                    if item["port_directions"][p] == "input" for bit in bits], ()
        if kind in ("TRELLIS_FF", "DP16KD", "PDPW16KD") or kind in DSP_BLOCKS:
            return [], (bit,)
        if kind in DDR_INPUTS or kind in DDR_OUTPUTS:
            return [], (bit,)
        if port in ASYNC_OUTPUTS.get(kind, ()):
            return [], (bit,)
        raise Undecided(f"{kind} output {cell}.{port} reaches a register input as data")

    def intern(self, value):
        return self.interned.setdefault(value, value)

    def cone(self, bit):
        """Sources of a net bit through combinational cells."""
        if bit in self.cone_memo:
            return self.cone_memo[bit]
        stack = [bit]
        open_bits = set()
        expanded = {}
        while stack:
            current = stack[-1]
            if current in self.cone_memo:
                stack.pop()
                continue
            if current not in expanded:
                expanded[current] = self.expand(current)
            inputs, own = expanded[current]
            pending = [b for b in inputs if b not in self.cone_memo]
            if pending and current not in open_bits:
                open_bits.add(current)
                for b in pending:
                    if b in open_bits:
                        raise Undecided(f"combinational loop through {self.name(b)}")
                stack.extend(pending)
                continue
            parts = [self.cone_memo[b] for b in inputs if self.cone_memo[b]]
            if own:
                parts.append(frozenset(own))
            if not parts:
                result = frozenset()
            elif len(parts) == 1:
                result = parts[0]
            else:
                result = self.intern(frozenset().union(*parts))
            self.cone_memo[current] = result
            open_bits.discard(current)
            del expanded[current]
            stack.pop()
        return self.cone_memo[bit]

    # Sinks: (cell, port, bit, domain, role)

    def sinks(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            pins = cell["connections"]

            def live(ports):
                return [(p if len(pins[p]) == 1 else f"{p}[{i}]", bit) for p in ports if p in pins
                        for i, bit in enumerate(pins[p]) if not is_constant(bit)]

            if kind in COMBINATIONAL and kind != "DCCA" or kind in IGNORED:
                continue
            if kind == "TRELLIS_FF":
                domain = self.cell_domain(name, "CLK")
                asynchronous = cell["parameters"].get("SRMODE") == "ASYNC"
                for port, bit in live(["DI", "M", "CE", "LSR"]):
                    role = "reset" if port == "LSR" and asynchronous else "data"
                    yield name, port, bit, domain, role
            elif kind == "TRELLIS_DPR16X4":
                domain = self.cell_domain(name, "WCK")
                for port, bit in live(["WRE", "DI", "WAD"]):
                    yield name, port, bit, domain, "data"
            elif kind in ("DP16KD", "PDPW16KD"):
                ports = self.ram_ports(name)
                asynchronous = cell["parameters"].get("RESETMODE") == "ASYNC"
                for port, bit in live([p for p in pins if cell["port_directions"][p] == "input"]):
                    if port not in ports:
                        continue
                    if ports[port] is None:
                        raise Undecided(f"{name}.{port} is used on an unclocked port")
                    role = "reset" if port.startswith("RST") and asynchronous else "data"
                    yield name, port, bit, ports[port], role
            elif kind in DSP_BLOCKS:
                domain = self.dsp_domain(name)
                if domain is None:
                    continue
                for port, bit in live([p for p in pins if cell["port_directions"][p] == "input"
                                       and not re.fullmatch(r"CLK\d", p)]):
                    yield name, port, bit, domain, "data"
            elif kind in DDR_INPUTS or kind in DDR_OUTPUTS:
                domain = self.cell_domain(name, "SCLK")
                if kind in ("IDDRX2F", "ODDRX2F") and self.cell_domain(name, "ECLK") != domain:
                    raise Undecided(f"{name} has its edge and system clocks in two domains")
                data = ["ALIGNWD"] if kind in DDR_INPUTS else ["D0", "D1", "D2", "D3"]
                for port, bit in live(data):
                    yield name, port, bit, domain, "data"
                for port, bit in live(["RST"]):
                    yield name, port, bit, domain, "reset"
            elif kind in CLOCK_BUFFERS:
                controls = {"DCCA": ["CE"], "ECLKSYNCB": ["STOP"], "CLKDIVF": ["RST", "ALIGNWD"]}[kind]
                for port, bit in live(controls):
                    yield name, port, bit, self.cell_domain(name, CLOCK_BUFFERS[kind][1]), "control"
            elif kind == "DCSC":
                domain = self.cell_domain(name, "DCSOUT")
                for port, bit in live(["SEL0", "SEL1", "MODESEL"]):
                    yield name, port, bit, domain, "select"
            elif kind == "DELAYF":
                registers = [load for load in self.loads.get(self.pin(name, "Z"), [])
                             if load[0] and self.cells[load[0]]["type"] in DDR_INPUTS]
                controls = live(["LOADN", "MOVE", "DIRECTION"])
                if controls and len(registers) != 1:
                    raise Undecided(f"delay {name} does not feed exactly one input register")
                for port, bit in controls:
                    yield name, port, bit, self.cell_domain(registers[0][0], "SCLK"), "control"
            elif kind == "EHXPLLL":
                fixed = [p for p in pins if cell["port_directions"][p] == "input"
                         and p not in ("CLKI", "CLKFB")]
                for port, bit in live(fixed):
                    raise Undecided(f"PLL input {name}.{port} is not tied off")
            elif kind == "USRMCLK":
                continue
            else:
                raise Undecided(f"cell {name} of type {kind} is not known to the check")

    def pad_of(self, cell):
        bit = self.pin(cell, "D")
        while bit not in self.pins and bit in self.driver:
            driver = self.driver[bit][0]
            if self.cells[driver]["type"] not in ("DELAYF", "DELAYG"):
                break
            bit = self.pin(driver, "A")
        return self.pins.get(bit, self.name(bit))

    def register_name(self, cell):
        """Name of a flip-flop, from its cell name where a net of that name holds it."""
        bit = self.pin(cell, "Q")
        stem = re.sub(r"_TRELLIS_FF.*$", "", cell)
        for label in self.names.get(bit, []):
            if label[4] == stem:
                return label[3]
        return self.name(bit)

    def ram_crossings(self):
        """Block RAMs written on one clock and read on another: (cell, write domain, read domain)."""
        for name, cell in self.cells.items():
            if cell["type"] not in ("DP16KD", "PDPW16KD"):
                continue
            ports = self.ram_ports(name)
            pins = cell["connections"]
            writers = {ports[p] for p in ("WEA", "WEB", "CEW") if p in pins and pins[p][0] != "0"}
            writers.discard(None)
            readers = {self.ram_ports_out(name, p) for p, bits in pins.items()
                       if p.startswith("DO") and any(self.loads.get(b) for b in bits)}
            for write in writers:
                for read in readers:
                    if write != read:
                        yield name, write, read

    def ram_ports_out(self, cell, port):
        return self.source_domain(self.pin(cell, port))

    def ff_domain(self, cell):
        return self.cell_domain(cell, "CLK")

    def ff_loads(self, cell):
        return self.loads.get(self.pin(cell, "Q"), [])

    def next_stage(self, cell, domain):
        loads = self.ff_loads(cell)
        if len(loads) == 1 and loads[0][0] not in (None, cell) and loads[0][1] == "DI":
            following = loads[0][0]
            if self.cells[following]["type"] == "TRELLIS_FF" and self.ff_domain(following) == domain:
                return following
        return None

    def reset_chain(self, cell):
        """Length and head of the reset synchronizer that holds cell, or 0."""
        domain = self.ff_domain(cell)
        reset = self.pin(cell, "LSR")

        def stage(other):
            item = self.cells[other]
            return (item["type"] == "TRELLIS_FF" and item["parameters"].get("SRMODE") == "ASYNC"
                    and self.pin(other, "LSR") == reset and self.ff_domain(other) == domain)

        chain = [cell]
        while not is_constant(self.pin(chain[0], "DI")):
            driver = self.driver.get(self.pin(chain[0], "DI"))
            if not driver or driver[1] != "Q" or not stage(driver[0]) or driver[0] in chain:
                return 0, None
            chain.insert(0, driver[0])
        while True:
            following = self.next_stage(chain[-1], domain)
            if following is None or not stage(following) or following in chain:
                break
            chain.append(following)

        # Only the first two stages may settle, so each drives nothing but the next
        if any(len(self.ff_loads(c)) != 1 for c in chain[:min(2, len(chain) - 1)]):
            return 0, None
        return len(chain), chain[0]

    def describe_loads(self, cell):
        kinds = Counter(self.cells[c]["type"] if c else "pin" for c, _ in self.ff_loads(cell))
        return ", ".join(f"{n} {k}" for k, n in sorted(kinds.items()))


def matches(pattern, names):
    return any(pattern.search(n) for n in names)


def check(netlist, top, allowed=ALLOWED, rows=ROWS, synchronous_pins=SYNCHRONOUS_PINS, say=print):
    design = Netlist(netlist, top, synchronous_pins)
    crossings = Counter()
    failures = []
    chains_seen = set()

    def fail(reason, sources, source_domain, sink_name, sink_domain, detail=""):
        names = [design.name(s) for s in sorted(sources, key=str)]
        shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
        subject = names[0] if len(names) == 1 else sink_name.split(" (")[0]
        failures.append({"reason": reason, "source": shown, "from": source_domain,
                         "sink": sink_name, "to": sink_domain, "detail": detail,
                         "subject": re.sub(r"\[\d+\]$", "", subject)})

    design.io_pins = sorted({design.pad_of(c) for c, i in design.cells.items()
                             if i["type"] in DDR_INPUTS})
    say(f"{len(design.cells)} cells, {len(design.io_pins)} pins on I/O registers left out")
    say("tracing register inputs")
    count = 0
    for cell, port, bit, domain, role in design.sinks():
        count += 1
        item = design.cells[cell]
        sources = design.cone(bit)
        if not sources:
            continue
        foreign = {s: design.source_domain(s) for s in sources}
        foreign = {s: d for s, d in foreign.items() if d != domain}
        if not foreign:
            continue

        if item["type"] == "TRELLIS_FF":
            sink_names = design.all_names(design.pin(cell, "Q")) + [cell]
            sink_label = f"{design.register_name(cell)} ({port})"
        else:
            sink_names = [f"{cell}.{port}"]
            sink_label = f"{cell}.{port}"

        rest = {}
        listed = set()
        for source, source_domain in foreign.items():
            entry = next((a for a in allowed if a.admits(design.all_names(source), sink_names, domain)),
                         None)
            if entry:
                listed.add((source_domain, domain, entry.row, entry.kind))
            else:
                rest[source] = source_domain
        for key in listed:
            crossings[key] += 1
        if not rest:
            continue
        from_domains = ", ".join(sorted(set(rest.values())))

        if role == "select":
            selectable = design.domains[domain].get("selects", set())
            if set(rest.values()) <= selectable:
                crossings[(from_domains, domain, "(clock select)", "select from an input clock")] += 1
            else:
                fail("clock select from a foreign domain", rest, from_domains, sink_label, domain)
            continue

        if role == "reset":
            stages, head = design.reset_chain(cell) if item["type"] == "TRELLIS_FF" else (0, None)
            if stages >= 3:
                if (head, from_domains) not in chains_seen:
                    chains_seen.add((head, from_domains))
                    key = (from_domains, domain, "(reset synchronizer)", f"reset, {stages} stages")
                    crossings[key] += 1
            elif stages:
                fail("reset synchronizer of fewer than 3 stages", rest, from_domains, sink_label,
                     domain, f"{stages} stages")
            else:
                fail("reset crossing outside a reset synchronizer", rest, from_domains, sink_label, domain)
            continue

        asynchronous = any(d.startswith(("async ", "pin ")) for d in rest.values())
        direct = (len(rest) == 1 and bit in rest and port == "DI" and item["type"] == "TRELLIS_FF"
                  and (asynchronous or design.cells[design.driver[bit][0]]["type"] == "TRELLIS_FF"))
        if direct:
            following = design.next_stage(cell, domain)
            if following is None:
                if asynchronous:
                    reason = "unsynchronized asynchronous source"
                else:
                    reason = "first stage feeding logic"
                fail(reason, rest, from_domains, sink_label, domain,
                     f"first stage drives {design.describe_loads(cell)}")
                continue
            chain = [cell, following]
            while True:
                following = design.next_stage(chain[-1], domain)
                if following is None or following in chain:
                    break
                chain.append(following)
            stages = len(chain)
            source_names = design.all_names(bit)
            row = next((r for r in rows if matches(r.source, source_names)), None)
            needed = row.stages if row else 2
            if stages < needed:
                fail(f"{stages} stages where the row asks for {needed}", rest, from_domains,
                     sink_label, domain, row.row)
                continue
            label = row.row if row else "(no row)"
            crossings[(from_domains, domain, label, f"level or toggle, {stages} stages")] += 1
            continue

        if port == "DI" and item["type"] == "TRELLIS_FF" and design.next_stage(cell, domain):
            reason = "logic ahead of the first stage"
        elif asynchronous:
            reason = "unsynchronized asynchronous source"
        else:
            reason = "unlisted bus crossing"
        fail(reason, rest, from_domains, sink_label, domain,
             f"{len(sources)} sources in the cone of {port}")
    say(f"traced {count} register inputs")

    for cell, write, read in design.ram_crossings():
        entry = next((a for a in allowed if a.admits([f"memory:{cell}"], [cell], read)), None)
        if entry:
            crossings[(write, read, entry.row, entry.kind)] += 1
        else:
            fail("unlisted bus crossing", [f"memory:{cell}"], write, f"{cell} read port", read,
                 "block RAM written and read on different clocks")
    return crossings, failures, design


def report(path, crossings, failures, design, problems, seconds):
    lines = [f"# Clock crossings of {path}", ""]
    lines += ["## Clock domains", "", "| Domain | Root | Group |", "| --- | --- | --- |"]
    for name, domain in sorted(design.domains.items()) if design else []:
        lines.append(f"| {name} | {domain['root']} | {domain['group']} |")
    lines += ["", "## Crossings", "", "| From | To | Row | Kind | Inputs |",
              "| --- | --- | --- | --- | ---: |"]
    for (source, sink, row, kind), count in sorted(crossings.items()):
        lines.append(f"| {source} | {sink} | {row} | {kind} | {count} |")
    unlisted = sorted((source, sink) for source, sink, row, _ in crossings if row == "(no row)")
    if unlisted:
        lines += ["", "These synchronized crossings match no row of the crossing table:", ""]
        lines += [f"* {source} to {sink}" for source, sink in unlisted]
    lines += ["", "## Failures", ""]
    if not failures and not problems:
        lines.append("None.")
    for problem in problems:
        lines.append(f"* undecided: {problem}")
    if failures:
        grouped = Counter((f["reason"], f["subject"], f["from"], f["to"]) for f in failures)
        lines += ["| Reason | Source or register | From | To | Inputs |",
                  "| --- | --- | --- | --- | ---: |"]
        for (reason, subject, source, sink), count in sorted(grouped.items()):
            lines.append(f"| {reason} | {subject} | {source} | {sink} | {count} |")
        lines += ["", "| Reason | Source | Destination | Detail |", "| --- | --- | --- | --- |"]
        for f in failures:
            lines.append(f"| {f['reason']} | {f['source']} ({f['from']}) | {f['sink']} ({f['to']}) "
                         f"| {f['detail']} |")
    lines += ["", "## Outside the check", ""]
    if design:
        pins = sorted({re.sub(r"\[\d+\]$", "", p) for p in design.io_pins})
        lines.append(f"Input pins sampled by I/O registers are not traced: {', '.join(pins)}.")
        for pin, reason in sorted(design.outside_pins.items()):
            lines.append(f"The pin {pin} is not a crossing: {reason}.")
    lines += ["", f"Run time {seconds:.1f} s."]
    return "\n".join(lines) + "\n"


def run(path, top, out, say=print):
    start = time.time()
    say(f"reading {path}")
    problems = []
    crossings, failures, design = Counter(), [], None
    try:
        with open(path) as handle:
            netlist = json.load(handle)
        crossings, failures, design = check(netlist, top, say=say)
    except (OSError, ValueError, KeyError, Undecided) as error:
        problems.append(f"{type(error).__name__}: {error}")
    text = report(path, crossings, failures, design, problems, time.time() - start)
    if not out:
        print(text)
        return not failures and not problems

    with open(out, "w") as handle:
        handle.write(text)
    say(f"{sum(crossings.values())} crossing inputs in {len(crossings)} groups, report in {out}")
    grouped = Counter((f["reason"], f["subject"], f["from"], f["to"]) for f in failures)
    for (reason, subject, source, sink), count in sorted(grouped.items()):
        say(f"FAIL {reason}: {subject} ({source} to {sink}), {count} inputs")
    for problem in problems:
        say(f"FAIL undecided: {problem}")
    say("crossings FAILED" if failures or problems else "every crossing is synchronized or listed")
    return not failures and not problems


# Self-test cases in tests/cases/crossings: (title, top, parameter, reason or None, domains)
CASES = [
    ("FIFO flags from the first stage", "fifo_flags", "FLAG_STAGE=1",
     "first stage feeding logic", {"wr_clk", "rd_clk"}),
    ("FIFO flags from the second stage", "fifo_flags", "FLAG_STAGE=2", None, set()),
    ("idle level formed in logic", "idle_level", "REGISTERED=0",
     "logic ahead of the first stage", {"host_clk"}),
    ("idle level from a flip-flop", "idle_level", "REGISTERED=1", None, set()),
    ("PLL lock in a register read", "lock_read", "SYNCED=0",
     "unsynchronized asynchronous source", {"host_clk"}),
    ("PLL lock through two stages", "lock_read", "SYNCED=1", None, set()),
]

CASE_ALLOWED = [Allowed("FIFO memory of the test case", r"^memory:memory\.", r"^rd_data\b",
                        "FIFO memory")]


def selftest():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = os.path.join(root, "tests", "cases", "crossings")
    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True,
                                text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"selftest: yosys-config failed: {error}")
        return False
    library = os.path.join(datdir, "ecp5", "cells_bb.v")
    ok = True
    with tempfile.TemporaryDirectory() as work:
        for title, top, parameter, reason, domains in CASES:
            netlist = os.path.join(work, f"{top}_{parameter.replace('=', '_')}.json")
            source = os.path.join(cases, top + ".sv")
            script = (f"read_slang {library} {source} --top {top} -G {parameter}; "
                      f"synth_ecp5 -nowidelut -top {top}; write_json {netlist}")
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(netlist):
                print(f"selftest: {title}: synthesis failed\n{result.stdout}{result.stderr}")
                ok = False
                continue
            with open(netlist) as handle:
                data = json.load(handle)
            pins = {name: "an input of the test case" for name in data["modules"][top]["ports"]}
            try:
                _, failures, _ = check(data, top, CASE_ALLOWED, ROWS, pins, say=lambda text: None)
            except Undecided as error:
                print(f"selftest: {title}: undecided: {error}")
                ok = False
                continue
            reasons = {f["reason"] for f in failures}
            found = {f["to"] for f in failures}
            if reason is None:
                good = not failures
                seen = "passes" if good else f"fails: {', '.join(sorted(reasons))}"
            else:
                good = reasons == {reason} and domains <= found
                seen = (f"fails for {', '.join(sorted(reasons))} into {', '.join(sorted(found))}"
                        if failures else "passes")
            expected = "pass" if reason is None else f"fail for {reason} into {', '.join(sorted(domains))}"
            print(f"selftest: {title}: {seen}" + ("" if good else f", but must {expected}"))
            ok = ok and good
    print("selftest passed" if ok else "selftest FAILED")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Clock crossing check of the flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="prach_top")
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    ok = selftest() if args.selftest else True
    ok = run(args.netlist, args.top, args.out) and ok
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
