#!/usr/bin/env python3
# ============================================================================
# crossings.py  Clock crossings of a routed ECP5 design, bounded
# ============================================================================
import argparse
import fnmatch
import json
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import holdcheck  # noqa: E402
from holdcheck import CheckError  # noqa: E402

MAX = 2
FLOP_DATA = ("DI", "M")
FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': [0-9.]+ MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")
CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([0-9.]+) MHz")
BIT_INDEX = re.compile(r"\[[0-9]+\]$")
MEMORY_CELL = re.compile(r"(\.[0-9]+\.[0-9]+)?\$DPRAM_COMB[0-9]+$")
EBR_CELL = re.compile(r"\.[0-9]+\.[0-9]+$")
EBR_PIN = re.compile(r"_((?:DI|DO|AD)[AB])[0-9]+$")
GENERATED = re.compile(r"_TRELLIS_FF_|_LUT4_|_CCU2C_|\$")
SOURCE = re.compile(r"^([^:]+):([0-9]+)")

SYNCHRONIZER = "synchronizer"
INDEPENDENT = "independent bits"
GRAY = "gray pointer"
HELD = "held data"
RESET = "reset synchronizer"
UNSAFE = "none"


class Rules:
    KINDS = {"gray": GRAY, "independent": INDEPENDENT, "held": HELD, "reset": RESET}

    def __init__(self):
        self.rules = []

    def read(self, path):
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}") from None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] not in self.KINDS or len(words) < 2:
                raise CheckError(f"{path} line {number}: unknown rule: {line.strip()}")
            # Accepting a structure the netlist cannot show needs a reason
            if words[0] != "gray" and len(words) < 3:
                raise CheckError(f"{path} line {number}: rule without a reason: {line.strip()}")
            self.rules.append([self.KINDS[words[0]], words[1], " ".join(words[2:]), 0, number])
        if not self.rules:
            raise CheckError(f"{path} holds no rule")

    def match(self, kinds, name):
        for rule in self.rules:
            if rule[0] in kinds and fnmatch.fnmatchcase(name, rule[1]):
                rule[3] += 1
                return rule
        return None

    def unused(self):
        return [rule for rule in self.rules if rule[3] == 0]


# ============================================================================
# Clock periods
# ============================================================================
def read_periods(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from None

    # The last timing report of the run holds the routed figures
    periods = {}
    for match in FREQUENCY.finditer(text):
        periods[match.group(1).replace("$glbnet$", "")] = 1e6 / float(match.group(2))
    for match in CONSTRAINED.finditer(text):
        periods.setdefault(match.group(1), 1e6 / float(match.group(2)))
    if not periods:
        raise CheckError(f"{path} holds no clock frequency")
    return periods


# ============================================================================
# Names and cells
# ============================================================================
def register_name(cells, sources, instance):
    # Returns the register's name, or None when synthesis renamed it after a
    # net it drives, which puts a wrong hierarchy in the name, and its
    # source line
    cell_type, parameters, nets = cells.get(instance, (None, {}, {}))
    name = nets.get("Q", "") if cell_type == "TRELLIS_FF" else instance
    name = EBR_PIN.sub(r"_\1", BIT_INDEX.sub("", name))
    source = ""
    for part in sources.get(instance, "").split("|"):
        match = SOURCE.match(part)
        if match and "/share/yosys/" not in match.group(1):
            source = f"{os.path.basename(match.group(1))}:{match.group(2)}"
            break
    if not name or GENERATED.search(name):
        return None, source
    return name, source


def read_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    tops = [module for module in design.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError(f"{path} holds {len(tops)} top modules, expected one")

    net_names = {}
    for name, net in tops[0].get("netnames", {}).items():
        for bit in net.get("bits", []):
            if bit not in net_names or (net_names[bit][0] and not net.get("hide_name")):
                net_names[bit] = (net.get("hide_name", 0), name)

    # A block RAM output that drives nothing is left out, so that an unused
    # read port of an 18-bit block does not count as read
    uses = defaultdict(int)
    for cell in tops[0].get("cells", {}).values():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                uses[bit] += 1
    for port in tops[0].get("ports", {}).values():
        for bit in port.get("bits", []):
            uses[bit] += 1

    cells = {}
    sources = {}
    for name, cell in tops[0].get("cells", {}).items():
        nets = {port: net_names[bits[0]][1] for port, bits in cell.get("connections", {}).items()
                if len(bits) == 1 and bits[0] in net_names
                and not (cell.get("type") == "DP16KD" and port.startswith("DO") and uses[bits[0]] < 2)}
        parameters = {key: holdcheck.parameter(value) for key, value in cell.get("parameters", {}).items()}
        cells[name] = (cell.get("type"), parameters, nets)
        sources[name] = cell.get("attributes", {}).get("src", "")
    return cells, sources


def port_clock(cells, instance, pin, clock_pin):
    # nextpnr times the pins of a DP16KD whose port A is 36 bits wide as a
    # pseudo dual-port block, and leaves ADB0 to ADB4 on CLKA although they
    # address the read port. Each pin is taken to the clock of its own port
    # here, except the data pins of that mode, which belong to the write
    # port (DI) and the read port (DO).
    cell_type, parameters, nets = cells.get(instance, (None, {}, {}))
    if cell_type != "DP16KD":
        return clock_pin
    match = re.match(r"^([A-Z]+?)([AB])([0-9]*)$", pin)
    if not match:
        return clock_pin
    pseudo = parameters.get("DATA_WIDTH_A") == 36
    if pseudo and match.group(1) == "DI":
        return "CLKA"
    if pseudo and match.group(1) == "DO":
        return "CLKB"
    return "CLK" + match.group(2)


# ============================================================================
# Arrivals
# ============================================================================
def late_arrivals(graph, cells, clocks):
    arrivals = defaultdict(dict)
    drivers = defaultdict(set)
    moved = 0
    for instance, clock_pin, sink, delay, edge in graph.launches:
        pin = graph.names[sink][1]
        corrected = port_clock(cells, instance, pin, clock_pin)
        moved += corrected != clock_pin
        clock_node = graph.index.get((instance, corrected))
        if clock_node not in clocks:
            raise CheckError(f"launching cell {instance} has no traced clock on {corrected}")
        root = clocks[clock_node][0]
        drivers[sink].add((instance, root))
        value = delay[1][MAX]
        if arrivals[sink].get(root, -1.0) < value:
            arrivals[sink][root] = value

    order = holdcheck.topological(graph, list(arrivals))
    for node in order:
        here = arrivals.get(node)
        if not here:
            continue
        for sink, delay in graph.successors.get(node, ()):
            target = arrivals[sink]
            step = delay[1][MAX]
            for root, value in here.items():
                if target.get(root, -1.0) < value + step:
                    target[root] = value + step
    return arrivals, drivers, moved


def cone(graph, drivers, nodes):
    # Registers behind pins through logic only, and whether any cell lies
    # between
    registers = set()
    seen = set(nodes)
    pending = list(nodes)
    logic = False
    while pending:
        current = pending.pop()
        if current in drivers:
            registers.update(drivers[current])
            continue
        if current not in nodes:
            logic = True
        for source, delay in graph.predecessors.get(current, ()):
            if source not in seen:
                seen.add(source)
                pending.append(source)
    return registers, logic


# ============================================================================
# Crossing endpoints
# ============================================================================
class Endpoint:
    def __init__(self, instance, pin, capture_root, delays):
        self.instance = instance
        self.pin = pin
        self.capture_root = capture_root
        self.delays = delays
        self.registers = set()
        self.logic = False
        self.label = None
        self.kind = None
        self.reason = ""


def find_endpoints(graph, cells, clocks, ambiguous, arrivals):
    endpoints = {}
    seen = set()
    moved = 0
    for instance, data_pin, clock_pin, edge, hold in graph.checks:
        if (instance, data_pin) in seen:
            continue
        seen.add((instance, data_pin))
        data_node = graph.index.get((instance, data_pin))
        here = arrivals.get(data_node)
        if not here:
            continue
        corrected = port_clock(cells, instance, data_pin, clock_pin)
        moved += corrected != clock_pin
        clock_node = graph.index.get((instance, corrected))
        if clock_node in ambiguous:
            raise CheckError(f"{instance}/{corrected} is reached by more than one clock")
        if clock_node not in clocks:
            raise CheckError(f"{instance}/{corrected} has no traced clock")
        capture_root = clocks[clock_node][0]
        foreign = {root: value for root, value in here.items() if root != capture_root}
        if foreign:
            endpoints[(instance, data_pin)] = Endpoint(instance, data_pin, capture_root, foreign)
    return endpoints, moved


def clock_of(graph, clocks, instance, pin):
    entry = clocks.get(graph.index.get((instance, pin)))
    return entry[0] if entry else None


def pins(graph, instance, names):
    found = []
    for name in names:
        node = graph.index.get((instance, name))
        if node is not None and graph.predecessors.get(node):
            found.append(node)
    return found


# ============================================================================
# Classification
# ============================================================================
def read_port(cells, instance):
    cell_type, parameters, nets = cells[instance]
    if parameters.get("DATA_WIDTH_A") == 36:
        return "B"
    ports = {pin[2] for pin in nets if pin.startswith("DO")}
    return ports.pop() if len(ports) == 1 else None


def classify(graph, cells, clocks, drivers, endpoints):
    # Synchronizers first, so the handshakes can be found behind them
    synchronized = set()
    followers = {}
    for endpoint in endpoints.values():
        cell_type, parameters, nets = cells[endpoint.instance]
        node = graph.index[(endpoint.instance, endpoint.pin)]
        endpoint.registers, endpoint.logic = cone(graph, drivers, [node])
        if cell_type != "TRELLIS_FF" or endpoint.pin not in FLOP_DATA:
            continue
        output = graph.index.get((endpoint.instance, "Q"))
        sinks = [graph.names[sink] for sink, delay in graph.successors.get(output, ())]
        followers[endpoint] = (len(sinks) == 1 and cells.get(sinks[0][0], (None,))[0] == "TRELLIS_FF"
                               and sinks[0][1] == "M"
                               and clock_of(graph, clocks, sinks[0][0], "CLK") == endpoint.capture_root)
        enabled = bool(pins(graph, endpoint.instance, ["CE"]))
        if followers[endpoint] and not enabled and not endpoint.logic and len(endpoint.registers) == 1:
            endpoint.kind = SYNCHRONIZER
            synchronized.add(sinks[0][0])

    for endpoint in endpoints.values():
        if endpoint.kind:
            continue
        cell_type, parameters, nets = cells[endpoint.instance]

        # Reset chains, asserted at once and released through their stages
        if cell_type == "TRELLIS_FF" and endpoint.pin == "LSR" and parameters.get("SRMODE") == "ASYNC":
            data, logic = cone(graph, drivers, pins(graph, endpoint.instance, FLOP_DATA))
            stage = not data or (len(data) == 1 and not logic
                                 and all(cells[instance][2].get("LSR") == nets.get("LSR")
                                         for instance, root in data))
            endpoint.kind = RESET if stage else UNSAFE
            if not stage:
                endpoint.reason = "asynchronous reset of a register that is not a reset synchronizer stage"
            continue

        if cell_type in ("IOLOGIC", "SIOLOGIC"):
            endpoint.kind = UNSAFE
            endpoint.reason = "I/O register driven from another clock"
            continue

        if cell_type == "DP16KD":
            port = port_clock(cells, endpoint.instance, endpoint.pin, "")[-1:]
            if port == read_port(cells, endpoint.instance) and not endpoint.pin.startswith("DI"):
                endpoint.kind = HELD
                continue
        elif cell_type not in ("TRELLIS_FF", "TRELLIS_COMB"):
            raise CheckError(f"no crossing rule for {cell_type} pin {endpoint.instance}/{endpoint.pin}")

        if handshake(graph, cells, drivers, synchronized, endpoint):
            endpoint.kind = HELD
            continue

        endpoint.kind = UNSAFE
        if followers.get(endpoint) and endpoint.logic and len(endpoint.registers) > 1:
            endpoint.reason = f"logic from {len(endpoint.registers)} registers in front of a synchronizer"
        elif followers.get(endpoint):
            endpoint.reason = "logic in front of a synchronizer"
        else:
            endpoint.reason = "captured without a synchronizer or a synchronized enable"
    return synchronized


def handshake(graph, cells, drivers, synchronized, endpoint):
    # Loaded while a synchronized request or acknowledge enables it
    cell_type = cells[endpoint.instance][0]
    if cell_type == "TRELLIS_FF":
        controls = ["CE", endpoint.pin] + list(FLOP_DATA)
    elif cell_type == "DP16KD":
        port = port_clock(cells, endpoint.instance, endpoint.pin, "")[-1:]
        controls = [endpoint.pin, "CE" + port, "WE" + port]
    else:
        controls = [endpoint.pin, "WRE"]
    behind, logic = cone(graph, drivers, pins(graph, endpoint.instance, dict.fromkeys(controls)))
    return any(instance in synchronized for instance, root in behind if root == endpoint.capture_root)


# ============================================================================
# Memories written and read on different clocks
# ============================================================================
def memory_crossings(graph, cells, clocks, drivers, arrivals, synchronized):
    # The write-to-read arc of a memory is not in nextpnr's SDF, so its
    # crossing is put together from the routed write side and, for LUT
    # memories, the routed read side. The cell's own write-to-output time
    # is left out.
    checked = {}
    lut_memories = set()
    for instance, data_pin, clock_pin, edge, hold in graph.checks:
        checked.setdefault(graph.index[(instance, data_pin)], (instance, data_pin, clock_pin))
        if clock_pin == "WCK":
            lut_memories.add(instance)

    endpoints = {}
    for instance in sorted(lut_memories):
        write_root = clock_of(graph, clocks, instance, "WCK")
        if write_root is None:
            raise CheckError(f"LUT memory {instance} has no traced write clock")
        write_delay = max((arrivals.get(node, {}).get(write_root, 0.0)
                           for node in pins(graph, instance, ["WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"])),
                          default=0.0)
        name = MEMORY_CELL.sub("", instance)
        for (capture, pin, clock_pin), read_delay in read_cone(graph, checked, instance).items():
            capture_root = clock_of(graph, clocks, capture, port_clock(cells, capture, pin, clock_pin))
            if capture_root is None:
                raise CheckError(f"{capture}/{pin} has no traced clock")
            if capture_root == write_root:
                continue
            endpoint = endpoints.get((capture, pin, name))
            if endpoint is None:
                endpoint = endpoints[(capture, pin, name)] = Endpoint(capture, pin, capture_root, {})
                endpoint.label = name
                endpoint.registers = {(instance, write_root)}
                if handshake(graph, cells, drivers, synchronized, endpoint):
                    endpoint.kind = HELD
                else:
                    endpoint.kind = UNSAFE
                    endpoint.reason = "LUT memory read without a synchronized enable"
            total = write_delay + read_delay
            endpoint.delays[write_root] = max(endpoint.delays.get(write_root, 0.0), total)

    for instance, (cell_type, parameters, nets) in sorted(cells.items()):
        if cell_type != "DP16KD":
            continue
        read = read_port(cells, instance)
        if read is None:
            if any(pin.startswith("DO") for pin in nets) and \
                    clock_of(graph, clocks, instance, "CLKA") != clock_of(graph, clocks, instance, "CLKB"):
                raise CheckError(f"EBR {instance} is read on both ports of two clocks, which has no rule")
            continue
        write = "A" if read == "B" else "B"
        write_root = clock_of(graph, clocks, instance, "CLK" + write)
        read_root = clock_of(graph, clocks, instance, "CLK" + read)
        if write_root is None or read_root is None or write_root == read_root:
            continue
        write_pins = [pin for pin in nets if port_clock(cells, instance, pin, "")[-1:] == write
                      and not pin.startswith("DO")]
        delays = [arrivals.get(node, {}).get(write_root) for node in pins(graph, instance, write_pins)]
        delays = [delay for delay in delays if delay is not None]
        if not delays:
            continue
        endpoint = Endpoint(instance, "CLK" + read, read_root, {write_root: max(delays)})
        endpoint.label = EBR_CELL.sub("", instance)
        endpoint.kind = HELD
        endpoint.registers = {(instance, write_root)}
        endpoints[(instance, "CLK" + read, endpoint.label)] = endpoint
    return endpoints


def read_cone(graph, checked, instance):
    # Longest routed delay from the memory's outputs to each register pin
    # reached through logic
    starts = [node for node in (graph.index.get((instance, pin)) for pin in ("F", "OFX")) if node is not None]
    order = holdcheck.topological(graph, starts)
    delay = {node: 0.0 for node in starts}
    reached = {}
    for node in order:
        if node not in delay:
            continue
        if node in checked:
            key = checked[node]
            reached[key] = max(reached.get(key, 0.0), delay[node])
            continue
        for sink, arc in graph.successors.get(node, ()):
            delay[sink] = max(delay.get(sink, 0.0), delay[node] + arc[1][MAX])
    return reached


# ============================================================================
# Groups and bounds
# ============================================================================
class Group:
    def __init__(self, launch, capture, register):
        self.launch = launch
        self.capture = capture
        self.register = register
        self.endpoints = []
        self.delay = 0.0
        self.sources = set()
        self.kinds = set()
        self.reasons = set()
        self.kind = None
        self.bound = None
        self.rule = None
        self.passed = False


def group(cells, sources, endpoints, clock_name):
    names = {}
    for endpoint in endpoints.values():
        instances = [endpoint.instance] + [instance for instance, root in endpoint.registers]
        for instance in instances:
            if instance not in names:
                names[instance] = register_name(cells, sources, instance)

    # A renamed bit joins the named bits of its register, found by clocks and
    # source line
    named = defaultdict(set)
    for endpoint in endpoints.values():
        name, source = names[endpoint.instance]
        if name and not endpoint.label:
            for root in endpoint.delays:
                named[(root, endpoint.capture_root, source)].add(name)

    def display(instance):
        name, source = names[instance]
        return name or (f"<{source}>" if source else instance)

    groups = {}
    for endpoint in endpoints.values():
        for root, delay in endpoint.delays.items():
            name, source = names[endpoint.instance]
            candidates = named.get((root, endpoint.capture_root, source), set())
            if endpoint.label:
                name = endpoint.label
            elif not name and len(candidates) == 1:
                name = next(iter(candidates))
            key = (clock_name(root), clock_name(endpoint.capture_root), name or display(endpoint.instance))
            entry = groups.get(key)
            if entry is None:
                entry = groups[key] = Group(*key)
            entry.endpoints.append(endpoint)
            entry.delay = max(entry.delay, delay)
            entry.kinds.add(endpoint.kind)
            if endpoint.reason:
                entry.reasons.add(endpoint.reason)
            if endpoint.label:
                entry.sources.add(f"memory written on {key[0]}")
            else:
                entry.sources.update(display(instance) for instance, launch in endpoint.registers
                                     if launch == root)
    return [groups[key] for key in sorted(groups)]


def bound(groups, periods, rules):
    for entry in groups:
        for clock in (entry.launch, entry.capture):
            if clock not in periods:
                raise CheckError(f"no period for clock {clock} in the log")
        launch_period = periods[entry.launch]
        capture_period = periods[entry.capture]

        kind = entry.kinds.pop() if len(entry.kinds) == 1 else UNSAFE
        if kind == UNSAFE and len(entry.kinds) > 1:
            entry.reasons.add("endpoints of different kinds")
        if kind == SYNCHRONIZER and len(entry.endpoints) > 1:
            # The netlist does not show whether the bits of a bus are Gray
            # coded or independent, so the rules must say which
            entry.rule = rules.match((GRAY, INDEPENDENT), entry.register)
            if not entry.rule:
                kind = UNSAFE
                entry.reasons.add(f"{len(entry.endpoints)}-bit synchronizer declared neither gray nor independent")
        elif kind == UNSAFE:
            entry.rule = rules.match((HELD, RESET), entry.register)
            if entry.rule:
                entry.reasons = set()
        if entry.rule:
            kind = entry.rule[0]
        entry.kind = kind

        # A two-flop synchronizer must see every bit of a bus within one
        # period of the faster clock. Held data is loaded no sooner than two
        # capture periods after the request toggles, which must first pass
        # the two synchronizer flops. A reset release must reach every stage
        # of its chain within one capture period.
        if kind in (SYNCHRONIZER, INDEPENDENT, GRAY):
            entry.bound = min(launch_period, capture_period)
        elif kind == HELD:
            entry.bound = 2 * capture_period
        elif kind == RESET:
            entry.bound = capture_period
        entry.passed = entry.bound is not None and entry.delay < entry.bound
        if entry.bound is not None and not entry.passed:
            entry.reasons.add(f"largest delay {entry.delay / 1000:.3f} ns is not below the bound")


# ============================================================================
# Report
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Clock crossings of a routed ECP5 design")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--netlist", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--rules", help="declared Gray pointers, independent bits and accepted groups")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        rules = Rules()
        if arguments.rules:
            rules.read(arguments.rules)
        periods = read_periods(arguments.log)
        graph = holdcheck.read_sdf(arguments.sdf)
        cells, sources = read_netlist(arguments.netlist)

        missing = [instance for instance in graph.cell_types if instance not in cells]
        if missing:
            raise CheckError(f"{len(missing)} SDF cells are not in the netlist, "
                             f"for example {missing[0]}; the files are from different runs")
        missing = [instance for instance in cells if instance not in graph.cell_types]
        if missing:
            raise CheckError(f"{len(missing)} netlist cells are not in the SDF, "
                             f"for example {missing[0]}; the files are from different runs")
        if not graph.checks:
            raise CheckError("the SDF holds no setup or hold checks")

        clocks, ambiguous = holdcheck.clock_arrivals(graph, cells)
        arrivals, drivers, moved_launches = late_arrivals(graph, cells, clocks)
        endpoints, moved_checks = find_endpoints(graph, cells, clocks, ambiguous, arrivals)
        synchronized = classify(graph, cells, clocks, drivers, endpoints)
        endpoints.update(memory_crossings(graph, cells, clocks, drivers, arrivals, synchronized))
        if not endpoints:
            raise CheckError("no clock crossing found")

        def clock_name(root):
            return holdcheck.clock_name(graph, cells, root, "posedge")

        groups = group(cells, sources, endpoints, clock_name)
        bound(groups, periods, rules)
        unused = rules.unused()
        if unused:
            raise CheckError(f"rule on line {unused[0][4]} ({unused[0][1]}) matches no group")
    except CheckError as error:
        print(f"crossings: ERROR {error}")
        return 2

    kinds = [entry.kind + (" (rule)" if entry.rule else "") for entry in groups]
    columns = [("Launch clock", [entry.launch for entry in groups]),
               ("Capture clock", [entry.capture for entry in groups]),
               ("Capture register", [entry.register for entry in groups]),
               ("Kind", kinds)]
    widths = [max(len(title), *(len(value) for value in values)) for title, values in columns]
    print(f"{'Launch clock':{widths[0]}}  {'Capture clock':{widths[1]}}  {'Capture register':{widths[2]}}  "
          f"{'Endpoints':>9}  {'Kind':{widths[3]}}  {'Max ns':>6}  {'Bound ns':>8}  Result")
    for entry, kind in zip(groups, kinds):
        limit = f"{entry.bound / 1000:8.3f}" if entry.bound else f"{'-':>8}"
        print(f"{entry.launch:{widths[0]}}  {entry.capture:{widths[1]}}  {entry.register:{widths[2]}}  "
              f"{len(entry.endpoints):9d}  {kind:{widths[3]}}  {entry.delay / 1000:6.3f}  {limit}  "
              f"{'pass' if entry.passed else 'FAIL'}")

    print()
    print("Launch registers and reasons:")
    for entry in groups:
        launches = sorted(entry.sources)
        text = ", ".join(launches[:3]) + (f" and {len(launches) - 3} more" if len(launches) > 3 else "")
        print(f"  {entry.register} <- {text}")
        if entry.rule and entry.rule[2]:
            print(f"      rule: {entry.rule[2]}")
        for reason in sorted(entry.reasons):
            print(f"      fails: {reason}")
    if moved_launches or moved_checks:
        print(f"\nEBR pins timed on their own port's clock instead of nextpnr's: "
              f"{moved_checks} inputs, {moved_launches} outputs")

    failed = [entry for entry in groups if not entry.passed]
    count = sum(len(entry.endpoints) for entry in groups)
    print(f"\nRun time: {time.monotonic() - started:.0f} s")
    if failed:
        print(f"crossings: FAIL, {len(failed)} of {len(groups)} groups, {count} endpoints")
        return 1
    print(f"crossings: PASS, {len(groups)} groups, {count} endpoints")
    return 0


if __name__ == "__main__":
    # An unexpected error must not read as a failed or passed check
    try:
        sys.exit(main())
    except Exception:
        import traceback
        traceback.print_exc()
        print("crossings: ERROR internal error, see the traceback above")
        sys.exit(2)
