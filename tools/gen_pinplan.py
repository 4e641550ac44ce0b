#!/usr/bin/env python3
"""Pin plan generator for the LFE5U-85F in CABGA381"""

import argparse
import json
import re
import sys
from collections import defaultdict

PACKAGE = "CABGA381"

LEFT_BANKS = (6, 7)
RIGHT_BANKS = (3, 2)
HYPERRAM_BANK = 0
RGMII_BANK = 1
FLASH_BANK = 8

VOLTAGE = {"LVDS": "2.5 V", "LVCMOS25": "2.5 V", "LVCMOS18": "1.8 V", "LVCMOS33": "3.3 V"}

# Flash pins by configuration function, after configuration
FLASH_FUNCTIONS = {
    "flash_cs_n": "CSSPIN",
    "flash_mosi": "MOSI",
    "flash_miso": "MISO",
    "flash_wp_n": "IO2",
    "flash_hold_n": "IO3",
}


class PlanError(Exception):
    pass


class Pin:
    def __init__(self, name, row, col, pio, bank, function):
        self.name = name
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = bank
        self.function = function

    @property
    def side(self):
        if self.col == 0:
            return "left"
        if self.row == 0:
            return "top"
        if self.bank == FLASH_BANK:
            return "bottom"
        return "right"

    @property
    def sort_key(self):
        return (self.row, self.col, self.pio)


class Device:
    def __init__(self, iodb_path):
        with open(iodb_path) as handle:
            iodb = json.load(handle)
        metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.pins = {}
        for name, location in iodb["packages"][PACKAGE].items():
            key = (location["row"], location["col"], location["pio"])
            if key not in metadata:
                continue
            meta = metadata[key]
            self.pins[name] = Pin(name, key[0], key[1], key[2], meta["bank"], meta.get("function", ""))
        self.by_location = {(p.row, p.col, p.pio): p for p in self.pins.values()}
        self.used = {}

    def bank_pins(self, bank):
        return sorted((p for p in self.pins.values() if p.bank == bank), key=lambda p: p.sort_key)

    def complement(self, pin):
        partner = {"A": "B", "C": "D"}.get(pin.pio)
        return self.by_location.get((pin.row, pin.col, partner)) if partner else None

    def pairs(self, bank):
        """Complete differential pairs of a bank, true pin first"""
        result = []
        for pin in self.bank_pins(bank):
            partner = self.complement(pin)
            if partner is not None:
                result.append((pin, partner))
        return result

    def take(self, signal, pin):
        if pin.name in self.used:
            raise PlanError(f"pin {pin.name} given to both {self.used[pin.name]} and {signal}")
        self.used[pin.name] = signal
        return pin


class Plan:
    def __init__(self, device):
        self.device = device
        self.rows = []

    def add(self, group, signal, pin, io_type, complement=None, settings="", note=""):
        self.device.take(signal, pin)
        if complement is not None:
            self.device.take(signal + " (complement)", complement)
        self.rows.append({
            "group": group, "signal": signal, "pin": pin, "complement": complement,
            "io_type": io_type, "settings": settings, "note": note,
        })


def free_single_pins(device, bank, avoid_functions=True):
    pins = []
    for pin in device.bank_pins(bank):
        if pin.name in device.used:
            continue
        if avoid_functions and pin.function and not pin.function.startswith("VREF"):
            continue
        pins.append(pin)
    return pins


def place_link_side(plan, device, bank, side, first_antenna, clock_port, lane_port):
    pairs = device.pairs(bank)
    if len(pairs) < 9:
        raise PlanError(f"bank {bank} has {len(pairs)} complete pairs, 9 are needed")

    # Forwarded clock on a PCLK pair, preferring a C/D pair so the A/B pairs carry data
    clock_pairs = [pair for pair in pairs if re.fullmatch(rf"PCLKT{bank}_\d", pair[0].function)]
    if not clock_pairs:
        raise PlanError(f"bank {bank} has no PCLK input pair")
    clock_pairs.sort(key=lambda pair: (pair[0].pio == "A", pair[0].sort_key))
    clock = clock_pairs[0]
    plan.add(f"Link {side}", clock_port, clock[0], "LVDS", clock[1], "DIFFRESISTOR=100",
             f"forwarded 240 MHz clock, {clock[0].function}")

    # Data lanes on the remaining pairs, A/B first, in row order
    data_pairs = [pair for pair in pairs if pair is not clock and pair[0].name not in device.used]
    data_pairs.sort(key=lambda pair: (pair[0].pio != "A", pair[0].sort_key))
    data_pairs = sorted(data_pairs[:8], key=lambda pair: pair[0].sort_key)
    for index, (true_pin, complement) in enumerate(data_pairs):
        antenna = first_antenna + index // 2
        plan.add(f"Link {side}", f"{lane_port}[{index}]", true_pin, "LVDS", complement,
                 "DIFFRESISTOR=100", f"antenna {antenna} lane {index % 2}")


def place_synthesizer(plan, device, bank):
    pairs = [pair for pair in device.pairs(bank) if re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", pair[0].function)]
    if not pairs:
        raise PlanError(f"bank {bank} has no GPLL input pair")
    reference = pairs[0]
    plan.add("Synthesizer", "ref_clk", reference[0], "LVDS", reference[1], "DIFFRESISTOR=100",
             f"30.72 MHz reference, {reference[0].function}")
    pins = free_single_pins(device, bank)
    if not pins:
        raise PlanError(f"bank {bank} has no free pin for frame sync")
    plan.add("Synthesizer", "frame_sync", pins[0], "LVCMOS25", note="one pulse per 10 ms")


def place_hyperram(plan, device, bank):
    pins = free_single_pins(device, bank)
    pairs = [pair for pair in device.pairs(bank) if pair[0] in pins and pair[1] in pins]
    if not pairs or len(pins) < 13:
        raise PlanError(f"bank {bank} cannot hold the HyperRAM")
    clock, clock_n = pairs[0]
    plan.add("HyperRAM", "hram_ck", clock, "LVCMOS18", settings="SLEWRATE=FAST",
             note="CK, with CK# on the neighbouring pin")
    plan.add("HyperRAM", "hram_ck_n", clock_n, "LVCMOS18", settings="SLEWRATE=FAST",
             note="CK#, driven in antiphase because the top banks have no differential outputs")
    rest = [pin for pin in pins if pin.name not in device.used]
    plan.add("HyperRAM", "hram_cs_n", rest[0], "LVCMOS18", settings="SLEWRATE=FAST")
    plan.add("HyperRAM", "hram_rwds", rest[1], "LVCMOS18", settings="PULLMODE=DOWN SLEWRATE=FAST")
    for bit in range(8):
        plan.add("HyperRAM", f"hram_dq[{bit}]", rest[2 + bit], "LVCMOS18", settings="PULLMODE=DOWN SLEWRATE=FAST")
    plan.add("HyperRAM", "hram_rst_n", rest[10], "LVCMOS18")


def place_rgmii(plan, device, bank):
    crystal = [p for p in device.bank_pins(bank) if re.fullmatch(r"U[LR]C_GPLL\dT_IN", p.function)]
    receive_clock = [p for p in device.bank_pins(bank) if re.fullmatch(rf"PCLKT{bank}_\d", p.function)]
    if not crystal or not receive_clock:
        raise PlanError(f"bank {bank} lacks a GPLL input or a PCLK input")
    plan.add("Host clock", "clk25", crystal[0], "LVCMOS25", note=f"25 MHz crystal, {crystal[0].function}")
    plan.add("RGMII", "rgmii_rxc", receive_clock[0], "LVCMOS25", note=f"receive clock, {receive_clock[0].function}")
    pins = free_single_pins(device, bank)
    signals = ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{bit}]" for bit in range(4)]
    signals += ["rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)]
    if len(pins) < len(signals) + 4:
        raise PlanError(f"bank {bank} has {len(pins)} free pins, {len(signals) + 4} are needed")
    for signal, pin in zip(signals, pins):
        settings = "SLEWRATE=FAST" if signal.startswith(("rgmii_tx", "rgmii_txd")) else ""
        plan.add("RGMII", signal, pin, "LVCMOS25", settings=settings)
    rest = pins[len(signals):]
    plan.add("PHY management", "mdc", rest[0], "LVCMOS25")
    plan.add("PHY management", "mdio", rest[1], "LVCMOS25", settings="PULLMODE=UP")
    plan.add("PHY management", "phy_rst_n", rest[2], "LVCMOS25")
    plan.add("Configuration", "prog_n", rest[3], "LVCMOS25", settings="OPENDRAIN=ON",
             note="looped to PROGRAMN on the board")


def place_flash(plan, device, bank):
    pins = device.bank_pins(bank)
    for signal, function in FLASH_FUNCTIONS.items():
        matches = [p for p in pins if function in p.function.split("/")]
        if len(matches) != 1:
            raise PlanError(f"bank {bank} has {len(matches)} pins with function {function}")
        settings = "PULLMODE=UP" if signal == "flash_miso" else ""
        plan.add("Flash", signal, matches[0], "LVCMOS33", settings=settings,
                 note=f"{matches[0].function}, clock through USRMCLK")


def check_plan(plan):
    """Check the rules of the banks and the differential pairs"""
    bank_voltage = {}
    for row in plan.rows:
        pin = row["pin"]
        voltage = VOLTAGE[row["io_type"]]
        if row["io_type"] != "LVDS":
            previous = bank_voltage.setdefault(pin.bank, voltage)
            if previous != voltage:
                raise PlanError(f"bank {pin.bank} mixes {previous} and {voltage} at {row['signal']}")
        if row["io_type"] == "LVDS":
            if pin.side not in ("left", "right"):
                raise PlanError(f"{row['signal']}: LVDS inputs need a left or right bank")
            if pin.pio not in ("A", "C") or row["complement"] is None:
                raise PlanError(f"{row['signal']}: LVDS needs the true pin of an A/B or C/D pair")
    for row in plan.rows:
        if row["io_type"] == "LVDS":
            voltage = bank_voltage.setdefault(row["pin"].bank, "2.5 V")
            if voltage != "2.5 V":
                raise PlanError(f"LVDS input {row['signal']} in a {voltage} bank")
    return bank_voltage


def pick_left_right(device, banks):
    for bank in banks:
        if len(device.pairs(bank)) >= 9 and any(
                re.fullmatch(rf"PCLKT{bank}_\d", pair[0].function) for pair in device.pairs(bank)):
            return bank
    raise PlanError(f"no bank of {banks} can hold four antennas")


def build_plan(iodb_path):
    device = Device(iodb_path)
    plan = Plan(device)

    left = pick_left_right(device, LEFT_BANKS)
    reference_bank = [bank for bank in LEFT_BANKS if bank != left][0]
    right = pick_left_right(device, RIGHT_BANKS)

    place_link_side(plan, device, left, "left", 0, "left_clk", "left_lane")
    place_link_side(plan, device, right, "right", 4, "right_clk", "right_lane")
    place_synthesizer(plan, device, reference_bank)
    place_rgmii(plan, device, RGMII_BANK)
    place_hyperram(plan, device, HYPERRAM_BANK)
    place_flash(plan, device, FLASH_BANK)
    return plan, check_plan(plan)


def write_lpf(plan, path):
    frequencies = [
        ("Synthesizer reference", "PORT", "ref_clk", "30.72"),
        ("Host crystal", "PORT", "clk25", "25"),
        ("Forwarded link clocks", "PORT", "left_clk", "240"),
        ("Forwarded link clocks", "PORT", "right_clk", "240"),
        ("RGMII receive clock", "PORT", "rgmii_rxc", "125"),
        ("DSP clock", "NET", "clk_dsp", "92.16"),
        ("Host clock and its 90 degree copy", "NET", "clk_host", "125"),
        ("Host clock and its 90 degree copy", "NET", "clk_host_shifted", "125"),
        ("HyperRAM clock", "NET", "clk_hram", "100"),
        ("HyperRAM DQ and RWDS I/O clock", "NET", "hram.data_clock", "100"),
        ("HyperRAM CK clock", "NET", "hram.ck_clock", "100"),
        ("Link system clocks", "NET", "left.sclk", "120"),
        ("Link system clocks", "NET", "right.sclk", "120"),
    ]
    lines = [
        "# Generated by tools/gen_pinplan.py from the Trellis database, do not edit.",
        f"# Pin plan of the PRACH receiver, LFE5U-85F in {PACKAGE}.",
        "",
        "# Clocks",
    ]
    for _, kind, name, value in frequencies:
        lines.append(f'FREQUENCY {kind} "{name}" {value} MHZ;')

    groups = []
    for row in plan.rows:
        if row["group"] not in groups:
            groups.append(row["group"])
    for group in groups:
        lines += ["", f"# {group}"]
        for row in plan.rows:
            if row["group"] != group:
                continue
            port = row["signal"]
            settings = f" {row['settings']}" if row["settings"] else ""
            lines.append(f'LOCATE COMP "{port}" SITE "{row["pin"].name}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={row["io_type"]}{settings};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(plan, bank_voltage, path):
    header = ("Signal", "Pin", "Complement", "Bank", "Side", "I/O type", "Settings", "Note")
    body = []
    for row in plan.rows:
        body.append((
            f"``{row['signal']}``", row["pin"].name,
            row["complement"].name if row["complement"] is not None else "",
            str(row["pin"].bank), row["pin"].side, row["io_type"], row["settings"], row["note"],
        ))
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    banks = ", ".join(f"bank {bank} at {voltage}" for bank, voltage in sorted(bank_voltage.items()))
    text = [
        ".. Generated by tools/gen_pinplan.py from the Trellis database, do not edit.",
        "",
        f"The pins below are chosen by rule from the device database. Supplies: {banks}.",
        f"Bank {FLASH_BANK} follows the supply of the configuration flash, which is assumed to be 3.3 V.",
        "",
        rule, line(header), rule,
    ] + [line(cells) for cells in body] + [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    print(f"reading {args.iodb}")
    try:
        plan, bank_voltage = build_plan(args.iodb)
    except (PlanError, KeyError, OSError) as error:
        print(f"pin plan failed: {error}", file=sys.stderr)
        return 1
    banks = defaultdict(int)
    for row in plan.rows:
        banks[row["pin"].bank] += 2 if row["complement"] is not None else 1
    for bank, count in sorted(banks.items()):
        print(f"bank {bank}: {count} pins, {bank_voltage.get(bank, 'free')}")
    write_lpf(plan, args.lpf)
    write_table(plan, bank_voltage, args.table)
    print(f"wrote {args.lpf} and {args.table}, {len(plan.rows)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
