#!/usr/bin/env python3
# ============================================================================
# pincheck.py  Pin, bank and I/O standard check of the LPF
# ============================================================================
"""Check the constraint file against the top-level ports and the package.

usage: pincheck.py [--lpf FILE] [--top FILE] [--iodb FILE]

Exit status 0 when every rule holds, 1 when a rule fails, 2 when an input
is missing or cannot be parsed.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

PACKAGE = "CABGA554"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# I/O standards and the bank supply they need
STANDARD_VOLTAGE = {"LVDS": "2.5 V", "LVCMOS25": "2.5 V", "LVCMOS33": "3.3 V"}
STANDARD_BANKS = {"LVDS": {2, 3, 6, 7}, "LVCMOS25": {2, 3, 6, 7},
                  "LVCMOS33": {0, 1, 4}}

# Clock inputs on their dedicated pins
CLOCK_PINS = {"beam_clk": "PCLKT6_0", "elem_a_clk": "PCLKT6_1",
              "elem_b_clk": "PCLKT3_0", "rgmii_rxc": "PCLKT1_0"}
PLL_INPUTS = {"osc_25m"}
FREQUENCY_PORTS = set(CLOCK_PINS) | PLL_INPUTS

COMPLEMENT = {"A": "B", "C": "D"}

# Banks whose edge clocks share the two CLKDIVF of one side
SIDES = {"left": {6, 7}, "right": {2, 3}}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_ports(top):
    """Port bits of sc_top as {name: direction}, read through yosys."""
    if not top.is_file():
        raise InputError(f"missing top-level source {top}")
    with tempfile.TemporaryDirectory() as scratch:
        output = Path(scratch) / "ports.json"
        command = ["yosys", "-q", "-p",
                   f"read_verilog -lib {top}; write_json {output}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True,
                                    timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise InputError(f"cannot run yosys: {error}")
        if result.returncode != 0 or not output.is_file():
            raise InputError(f"yosys could not read {top}:\n{result.stderr}")
        netlist = json.loads(output.read_text())
    module = netlist["modules"].get("sc_top")
    if module is None:
        raise InputError(f"{top} does not define sc_top")
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports[name] = port["direction"]
        else:
            for index in range(width):
                ports[f"{name}[{index}]"] = port["direction"]
    if not ports:
        raise InputError("sc_top has no ports")
    return ports


def read_package(iodb_path):
    """Package pins as {pin: dict(bank, pio, row, col, function)}."""
    if not iodb_path.is_file():
        raise InputError(f"missing device database {iodb_path}")
    try:
        iodb = json.loads(iodb_path.read_text())
        package = iodb["packages"][PACKAGE]
        metadata = {(m["row"], m["col"], m["pio"]): m
                    for m in iodb["pio_metadata"]}
    except (ValueError, KeyError) as error:
        raise InputError(f"cannot read {iodb_path}: {error}")
    pins = {}
    for pin, site in package.items():
        meta = metadata.get((site["row"], site["col"], site["pio"]))
        if meta is None:
            raise InputError(f"{iodb_path}: pin {pin} has no PIO metadata")
        pins[pin] = {"bank": meta["bank"], "pio": site["pio"],
                     "row": site["row"], "col": site["col"],
                     "function": meta.get("function", "")}
    return pins


def read_lpf(lpf_path):
    """LOCATE, IOBUF and FREQUENCY statements of the LPF."""
    if not lpf_path.is_file():
        raise InputError(f"missing constraint file {lpf_path}")
    locate, iobuf, frequency = {}, {}, {}
    pending, start = "", 0
    for number, raw in enumerate(lpf_path.read_text().splitlines(), 1):
        line = re.split(r"#|//", raw, maxsplit=1)[0]
        if not line.strip():
            continue
        if not pending:
            start = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            parse_statement(statement, start, lpf_path, locate, iobuf,
                            frequency)
            start = number
    if pending.strip():
        raise InputError(f"{lpf_path}:{start}: statement without ';'")
    return locate, iobuf, frequency


def parse_statement(statement, number, path, locate, iobuf, frequency):
    where = f"{path}:{number}"
    try:
        words = shlex.split(statement)
    except ValueError as error:
        raise InputError(f"{where}: cannot parse '{statement.strip()}': {error}")
    if not words:
        raise InputError(f"{where}: empty statement")
    verb = words[0].upper()
    if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" \
            and words[3] == "SITE":
        if words[2] in locate:
            raise InputError(f"{where}: second LOCATE for {words[2]}")
        locate[words[2]] = (words[4], number)
    elif verb == "IOBUF" and len(words) >= 4 and words[1] == "PORT":
        settings = {}
        for item in words[3:]:
            if "=" not in item:
                raise InputError(f"{where}: expected KEY=VALUE, got '{item}'")
            key, value = item.split("=", 1)
            settings[key.upper()] = value.upper()
        if words[2] in iobuf:
            raise InputError(f"{where}: second IOBUF for {words[2]}")
        iobuf[words[2]] = (settings, number)
    elif verb == "FREQUENCY" and len(words) == 5 \
            and words[1] in ("PORT", "NET"):
        try:
            value = float(words[3])
        except ValueError:
            raise InputError(f"{where}: bad frequency '{words[3]}'")
        if words[4].upper() not in ("MHZ", "KHZ", "HZ") or value <= 0:
            raise InputError(f"{where}: bad frequency unit or value")
        frequency[(words[1], words[2])] = number
    elif verb == "SYSCONFIG" and len(words) >= 2:
        pass
    else:
        raise InputError(f"{where}: cannot parse '{statement.strip()}'")


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check(ports, pins, locate, iobuf, frequency):
    errors = []

    # Every port bit placed and given a standard, and nothing else named
    for port in ports:
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
        if port not in iobuf or "IO_TYPE" not in iobuf[port][0]:
            errors.append(f"{port}: no IO_TYPE")
    for name, (_, number) in locate.items():
        if name not in ports:
            errors.append(f"line {number}: LOCATE for unknown port {name}")
    for name, (_, number) in iobuf.items():
        if name not in ports:
            errors.append(f"line {number}: IOBUF for unknown port {name}")
    for (kind, name), number in frequency.items():
        if kind == "PORT" and name not in ports:
            errors.append(f"line {number}: FREQUENCY for unknown port {name}")

    # Pins exist and are used once, complements included
    owner = {}
    bank_standards = {}
    for port, (pin, number) in sorted(locate.items()):
        if port not in ports:
            continue
        if pin not in pins:
            errors.append(f"{port}: pin {pin} is not a {PACKAGE} user pin")
            continue
        if pin in owner:
            errors.append(f"{port}: pin {pin} is used by both "
                          f"{owner[pin]} and {port}")
        else:
            owner[pin] = port

        site = pins[pin]
        standard = iobuf.get(port, ({}, 0))[0].get("IO_TYPE")
        if standard is None:
            continue
        if standard not in STANDARD_BANKS:
            errors.append(f"{port}: I/O standard {standard} is not used "
                          f"on this board")
            continue
        if site["bank"] not in STANDARD_BANKS[standard]:
            errors.append(f"{port}: {standard} on {pin} in bank "
                          f"{site['bank']}, allowed banks "
                          f"{sorted(STANDARD_BANKS[standard])}")
        bank_standards.setdefault(site["bank"], set()).add(standard)

        if standard == "LVDS":
            direction = ports[port]
            true_pios = "A" if direction != "input" else "AC"
            if site["pio"] not in true_pios:
                errors.append(f"{port}: LVDS {direction} on {pin} (PIO "
                              f"{site['pio']}), needs the true pin "
                              f"{' or '.join(true_pios)} of a pair")
                continue
            complement = [p for p, s in pins.items()
                          if (s["row"], s["col"]) == (site["row"], site["col"])
                          and s["pio"] == COMPLEMENT[site["pio"]]]
            if not complement:
                errors.append(f"{port}: complement of {pin} is not bonded")
            elif complement[0] in owner and owner[complement[0]] != port:
                errors.append(f"{port}: complement pin {complement[0]} is "
                              f"used by {owner[complement[0]]}")
            else:
                owner[complement[0]] = port

    # Edge-clock links of one side in one bank. nextpnr gives the first
    # edge clock of every bank ECLK0, and both banks of a side then need
    # the same CLKDIVF.
    for side, banks in SIDES.items():
        used = sorted({pins[pin]["bank"] for port, (pin, _) in locate.items()
                       if port in ports and pin in pins
                       and pins[pin]["bank"] in banks
                       and iobuf.get(port, ({}, 0))[0].get("IO_TYPE") == "LVDS"})
        if len(used) > 1:
            errors.append(f"LVDS links of the {side} side use banks "
                          f"{used}, they must share one bank")

    # Banks carry one supply
    for bank, standards in sorted(bank_standards.items()):
        voltages = {STANDARD_VOLTAGE[s] for s in standards}
        if len(voltages) > 1:
            errors.append(f"bank {bank} mixes {sorted(standards)} "
                          f"({' and '.join(sorted(voltages))})")

    # Clock inputs on their dedicated pins, with a frequency
    for port, function in CLOCK_PINS.items():
        pin = locate.get(port, (None, 0))[0]
        if port in ports and pin in pins and pins[pin]["function"] != function:
            errors.append(f"{port}: on {pin} "
                          f"({pins[pin]['function'] or 'no clock function'}), "
                          f"needs {function}")
    for port in PLL_INPUTS:
        pin = locate.get(port, (None, 0))[0]
        if port in ports and pin in pins and \
                not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", pins[pin]["function"]):
            errors.append(f"{port}: on {pin}, which is not a GPLL input")
    for port in FREQUENCY_PORTS:
        if port in ports and ("PORT", port) not in frequency:
            errors.append(f"{port}: no FREQUENCY constraint")

    return errors, owner, bank_standards


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", default="constraints/sc_top.lpf")
    parser.add_argument("--top", default="rtl/sc_top.v")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    try:
        ports = read_ports(Path(args.top))
        pins = read_package(Path(args.iodb))
        locate, iobuf, frequency = read_lpf(Path(args.lpf))
    except InputError as error:
        print(f"pincheck: ERROR: {error}", file=sys.stderr)
        return 2

    errors, owner, bank_standards = check(ports, pins, locate, iobuf,
                                          frequency)
    if errors:
        for error in errors:
            print(f"pincheck: FAIL: {error}", file=sys.stderr)
        print(f"pincheck: {len(errors)} errors in {args.lpf}", file=sys.stderr)
        return 1

    banks = ", ".join(f"{bank} {'/'.join(sorted(s))}"
                      for bank, s in sorted(bank_standards.items()))
    print(f"pincheck: {len(ports)} port bits on {len(owner)} pins pass "
          f"(banks {banks})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
