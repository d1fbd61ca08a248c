#!/usr/bin/env python3
"""Checks the LPF against the device database and the synthesized top-level ports."""
import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"

# bank each port group must sit in, from the pin and bank plan
EXPECTED_BANK = [
    (r"^sram_", {0, 1}),
    (r"^tap_(rxc|rx_ctl)\[[01]\]$", {7}),
    (r"^tap_(rxc|rx_ctl)\[[23]\]$", {6}),
    (r"^tap_(rxc|rx_ctl)\[[45]\]$", {2}),
    (r"^tap_(rxc|rx_ctl)\[[67]\]$", {3}),
    (r"^tap_rxd\[([0-7])\]$", {7}),
    (r"^tap_rxd\[([89]|1[0-5])\]$", {6}),
    (r"^tap_rxd\[(1[6-9]|2[0-3])\]$", {2}),
    (r"^tap_rxd\[(2[4-9]|3[01])\]$", {3}),
    (r"^mon_", {2}),
    (r"^cap_", {3}),
    (r"^(ref_clk|spi_|mdc|mdio|ref_10m)", {7}),
    (r"^(phy_reset_n|synth_lock|led)", {6}),
]
STANDARD_VOLTAGE = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2"}
RECEIVE_CLOCKS = [r"^tap_rxc\[\d\]$", r"^(mon|cap)_rxc$"]
PLL_INPUTS = {"ref_clk": "ULC_GPLL0T_IN"}


def trellis_root():
    for root in [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database", "/usr/share/trellis/database"]:
        if root and os.path.isfile(os.path.join(root, "ECP5", DEVICE, "iodb.json")):
            return root
    sys.exit("pincheck: FAIL: Trellis database with iodb.json not found (set TRELLIS_DB)")


def expand_ports(netlist, top):
    module = netlist["modules"][top]
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and not port.get("upto") and "offset" not in port:
            ports.append(name)
        else:
            offset = port.get("offset", 0)
            ports.extend(f"{name}[{offset + i}]" for i in range(width))
    # single-bit ports declared as vectors of one keep their index
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tap_top")
    args = parser.parse_args()

    db = json.load(open(os.path.join(trellis_root(), "ECP5", DEVICE, "iodb.json")))
    package = db["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}

    def pin_info(pin):
        loc = package.get(pin)
        if loc is None:
            return None
        return meta.get((loc["row"], loc["col"], loc["pio"]), {})

    sites, standards = {}, {}
    errors = []
    for number, line in enumerate(open(args.lpf), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        m = re.match(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$', text)
        if m:
            sites[m.group(1)] = m.group(2)
            continue
        m = re.match(r'^IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=(\w+)\s*;$', text)
        if m:
            standards[m.group(1)] = m.group(2)
            continue
        if re.match(r'^FREQUENCY\s+(PORT|NET)\s+"[^"]+"\s+[\d.]+\s+MHZ\s*;$', text):
            continue
        errors.append(f"line {number}: not understood: {text}")

    netlist = json.load(open(args.netlist))
    if args.top not in netlist["modules"]:
        sys.exit(f"pincheck: FAIL: top module {args.top} not in {args.netlist}")
    ports = expand_ports(netlist, args.top)

    bank_voltage = {}
    used_pins = {}
    for port in ports:
        pin = sites.get(port)
        if pin is None:
            errors.append(f"{port}: no pin")
            continue
        if pin in used_pins:
            errors.append(f"{port}: pin {pin} already used by {used_pins[pin]}")
        used_pins[pin] = port
        info = pin_info(pin)
        if info is None:
            errors.append(f"{port}: {pin} is not a pin of {PACKAGE}")
            continue
        bank = info.get("bank")
        standard = standards.get(port)
        if standard not in STANDARD_VOLTAGE:
            errors.append(f"{port}: no or unknown IO_TYPE ({standard})")
        else:
            voltage = STANDARD_VOLTAGE[standard]
            if bank_voltage.setdefault(bank, (voltage, port))[0] != voltage:
                errors.append(f"bank {bank}: {port} at {voltage} V but {bank_voltage[bank][1]} at {bank_voltage[bank][0]} V")
        for pattern, banks in EXPECTED_BANK:
            if re.search(pattern, port):
                if bank not in banks:
                    errors.append(f"{port}: pin {pin} in bank {bank}, plan says {sorted(banks)}")
                break
        else:
            errors.append(f"{port}: no bank in the plan")
        function = info.get("function", "")
        if any(re.search(p, port) for p in RECEIVE_CLOCKS) and "PCLK" not in function:
            errors.append(f"{port}: receive clock on {pin} ({function or 'plain I/O'}), which cannot reach a primary clock")
        if port in PLL_INPUTS and function != PLL_INPUTS[port]:
            errors.append(f"{port}: on {pin} ({function or 'plain I/O'}), expected {PLL_INPUTS[port]}")
        if bank == 8:
            errors.append(f"{port}: pin {pin} in configuration bank 8")

    for port in sites:
        if port not in ports:
            errors.append(f"{port}: located in the LPF but not a top-level port")

    if errors:
        for e in errors:
            print(f"pincheck: {e}")
        print(f"pincheck: FAIL: {len(errors)} problems")
        sys.exit(1)
    banks = sorted(bank_voltage)
    print(f"pincheck: PASS: {len(ports)} ports on {len(used_pins)} pins, banks " +
          ", ".join(f"{b} at {bank_voltage[b][0]} V" for b in banks))


if __name__ == "__main__":
    main()
