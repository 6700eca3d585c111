#!/usr/bin/env python3
# PTU reset cone check

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

FLOP_PINS = {
    "$dff": ("CLK", "D"),
    "$dffe": ("CLK", "EN", "D"),
    "$sdff": ("CLK", "SRST", "D"),
    "$sdffe": ("CLK", "SRST", "EN", "D"),
    "$sdffce": ("CLK", "SRST", "EN", "D"),
    "$adff": ("CLK", "ARST", "D"),
    "$adffe": ("CLK", "ARST", "EN", "D"),
    "$aldff": ("CLK", "ALOAD", "AD", "D"),
    "$aldffe": ("CLK", "ALOAD", "AD", "EN", "D"),
    "$dffsr": ("CLK", "SET", "CLR", "D"),
    "$dffsre": ("CLK", "SET", "CLR", "EN", "D"),
}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
PREFIX = {"$add", "$sub", "$mul", "$neg"}
MUXES = {"$mux", "$pmux", "$bwmux"}
WHOLE = {
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$bmux", "$demux", "$lut", "$sop", "$bweqx", "$tribuf",
}
COMBINATIONAL = BITWISE | PREFIX | MUXES | WHOLE

started = time.monotonic()
report_lines = []


class CannotRun(Exception):
    pass


def say(text=""):
    print(text, flush=True)
    report_lines.append(text)


def progress(text):
    say(f"reset cones: {text} ({time.monotonic() - started:.1f} s)")


def number(value):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise CannotRun(f"parameter value {value!r} is not a number")


def nets(bits):
    return [bit for bit in bits if isinstance(bit, int)]


def bit_range(name, width, indices):
    if width == 1:
        return name
    low, high = min(indices), max(indices)
    if len(indices) == high - low + 1:
        return f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]"
    return f"{name}[{len(indices)} of {width} bits]"


# Run Yosys
def build_netlist(args, json_file):
    here = os.path.dirname(os.path.abspath(__file__))
    environment = dict(os.environ)
    environment["RESET_CONES_TOP"] = args.top
    environment["RESET_CONES_RTL"] = " ".join(args.rtl)
    environment["RESET_CONES_MACROS"] = " ".join(args.macros)
    environment["RESET_CONES_JSON"] = json_file
    log_file = os.path.join(args.out, "yosys.log")
    command = ["yosys", "-q", "-l", log_file, "-c", os.path.join(here, "check_reset_cones.tcl")]
    progress(f"yosys on {len(args.rtl)} RTL files, log in {log_file}")
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise CannotRun(f"cannot start yosys: {error}")
    for line in result.stdout.splitlines():
        if line.startswith("reset cones:") or "ERROR" in line:
            say(line)
    if result.returncode != 0 or not os.path.exists(json_file):
        if os.path.exists(log_file):
            with open(log_file, errors="replace") as file:
                for line in [line.rstrip() for line in file if ": error:" in line][:10]:
                    say(f"  {line}")
        raise CannotRun(f"yosys exited with {result.returncode}, see {log_file}")


# Read the register names
def read_registers(list_file):
    registers = set()
    try:
        with open(list_file) as file:
            for line in file:
                cell = line.strip().split("/", 1)[-1]
                match = re.match(r"\$driver\$(.+)$", cell) or re.match(r"\$memory\\(.+)\$\d+$", cell)
                if match:
                    registers.add(match.group(1))
    except OSError as error:
        raise CannotRun(f"cannot read the register list: {error}")
    return registers


# Load the flat netlist
class Netlist:
    def __init__(self, json_file, top, registers):
        try:
            with open(json_file) as file:
                design = json.load(file)
            modules = design["modules"]
            module = modules[top]
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"cannot read module {top} from {json_file}: {error}")

        self.blackboxes = {name for name, body in modules.items()
                           if name != top and number(body.get("attributes", {}).get("blackbox", 0))}
        submodules = set(modules) - self.blackboxes - {top}
        if submodules:
            raise CannotRun(f"netlist is not flat, modules left: {' '.join(sorted(submodules))}")

        self.input_bits = {}
        self.output_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "input":
                    self.input_bits[bit] = (name, index, len(port["bits"]))
                else:
                    self.output_bits[bit] = name

        # Name each net after its register where one drives it, else after the
        # shallowest public name. An alias such as word = hold_addr[11:2]
        # would otherwise name the flops.
        def rank(item):
            name, net = item
            hidden = net.get("hide_name", 0) or "$" in name
            return (hidden, name not in registers, name.count("."), len(name), name)

        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=rank):
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    public = not net.get("hide_name", 0) and "$" not in name
                    self.names[bit] = (name, index, width, public)

        self.cells = []
        for name, cell in module["cells"].items():
            cell_type = cell["type"]
            connections = cell["connections"]
            if cell_type == "$scopeinfo":
                continue
            if cell_type in COMBINATIONAL:
                kind = "logic"
            elif cell_type == "$dlatch":
                kind = "latch"
            elif cell_type in FLOP_PINS:
                kind = "flop"
                missing = [pin for pin in FLOP_PINS[cell_type] + ("Q",) if pin not in connections]
                if missing:
                    raise CannotRun(f"{cell_type} {name} lacks pins {' '.join(missing)}")
            elif cell_type in self.blackboxes:
                kind = "macro"
                if "port_directions" not in cell:
                    raise CannotRun(f"macro {name} has no port directions")
            else:
                raise CannotRun(f"cell {name} of type {cell_type} is not understood")
            parameters = {key: number(value) for key, value in cell.get("parameters", {}).items()} if kind != "macro" else {}
            self.cells.append({"name": name, "type": cell_type, "kind": kind, "pins": connections,
                               "parameters": parameters, "directions": cell.get("port_directions", {})})

        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for index, cell in enumerate(self.cells):
            for pin, bits in cell["pins"].items():
                if self.is_output(cell, pin):
                    for position, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (index, pin, position)
                else:
                    for position, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.loads[bit].append((index, pin, position))

    def is_output(self, cell, pin):
        if cell["kind"] == "macro":
            return cell["directions"].get(pin) == "output"
        return pin in ("Y", "Q")

    def label(self, bit):
        if bit not in self.names:
            return f"net {bit}"
        name, index, width, _ = self.names[bit]
        return name if width == 1 else f"{name}[{index}]"

    def public(self, bit):
        return bit in self.names and self.names[bit][3]

    # Map an input bit to its outputs
    def fanout(self, cell, pin, position):
        cell_type = cell["type"]
        if cell["kind"] == "latch":
            outputs = cell["pins"]["Q"]
            return [outputs[position]] if pin == "D" else outputs
        outputs = cell["pins"]["Y"]
        width = len(outputs)
        if cell_type in BITWISE:
            reached = [position] if position < width else []
            input_width = len(cell["pins"][pin])
            if cell["parameters"].get(f"{pin}_SIGNED", 0) and position == input_width - 1:
                reached += range(input_width, width)
            return [outputs[i] for i in reached]
        if cell_type in PREFIX:
            return outputs[position:]
        if cell_type == "$mux":
            return outputs if pin == "S" else [outputs[position]]
        if cell_type == "$bwmux":
            return [outputs[position]]
        if cell_type == "$pmux":
            return outputs if pin == "S" else [outputs[position % width]]
        return outputs

    # Order the logic cells
    def logic_order(self):
        logic = [index for index, cell in enumerate(self.cells) if cell["kind"] == "logic"]
        waiting = {}
        users = collections.defaultdict(list)
        for index in logic:
            sources = set()
            for pin, bits in self.cells[index]["pins"].items():
                if pin == "Y":
                    continue
                for bit in nets(bits):
                    driver = self.drivers.get(bit)
                    if driver and self.cells[driver[0]]["kind"] == "logic":
                        sources.add(driver[0])
            waiting[index] = len(sources)
            for source in sources:
                users[source].append(index)
        ready = collections.deque(index for index in logic if waiting[index] == 0)
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            raise CannotRun(f"{len(logic) - len(order)} logic cells are in combinational loops")
        return order


# Evaluate logic in three values
def values_of(bits, values):
    result = []
    for bit in bits:
        if isinstance(bit, int):
            result.append(values.get(bit))
        else:
            result.append(1 if bit == "1" else 0 if bit == "0" else None)
    return result


def extend(vector, width, signed):
    fill = vector[-1] if signed and vector else 0
    return (vector + [fill] * width)[:width]


def both(a, b, function):
    return None if a is None or b is None else function(a, b)


def logic_and(vector):
    return 0 if 0 in vector else None if None in vector else 1


def logic_or(vector):
    return 1 if 1 in vector else None if None in vector else 0


def evaluate(cell, values):
    cell_type = cell["type"]
    pins = cell["pins"]
    parameters = cell["parameters"]
    width = len(pins["Y"])
    a = values_of(pins.get("A", []), values)
    b = values_of(pins.get("B", []), values)
    signed = parameters.get("A_SIGNED", 0) and parameters.get("B_SIGNED", 1)
    if cell_type in ("$not", "$pos", "$buf"):
        a = extend(a, width, signed)
        return [None if v is None else 1 - v for v in a] if cell_type == "$not" else a
    if cell_type in ("$and", "$or", "$xor", "$xnor"):
        a = extend(a, width, signed)
        b = extend(b, width, signed)
        if cell_type == "$and":
            return [logic_and([x, y]) for x, y in zip(a, b)]
        if cell_type == "$or":
            return [logic_or([x, y]) for x, y in zip(a, b)]
        if cell_type == "$xor":
            return [both(x, y, lambda p, q: p ^ q) for x, y in zip(a, b)]
        return [both(x, y, lambda p, q: 1 - (p ^ q)) for x, y in zip(a, b)]
    if cell_type == "$mux":
        select = values_of(pins["S"], values)[0]
        if select is not None:
            return b if select else a
        return [x if x == y else None for x, y in zip(a, b)]
    if cell_type == "$bwmux":
        select = values_of(pins["S"], values)
        return [(y if s else x) if s is not None else (x if x == y else None) for x, y, s in zip(a, b, select)]
    if cell_type == "$pmux":
        select = values_of(pins["S"], values)
        choices = [b[k * width:(k + 1) * width] for k, s in enumerate(select) if s != 0]
        if 1 not in select:
            choices.append(a)
        if sum(1 for s in select if s == 1) > 1:
            return [None] * width
        return [vector[0] if all(v == vector[0] for v in vector) else None for vector in zip(*choices)]
    single = None
    if cell_type in ("$reduce_and",):
        single = logic_and(a)
    elif cell_type in ("$reduce_or", "$reduce_bool"):
        single = logic_or(a)
    elif cell_type == "$logic_not":
        single = None if logic_or(a) is None else 1 - logic_or(a)
    elif cell_type == "$logic_and":
        single = logic_and([logic_or(a), logic_or(b)])
    elif cell_type == "$logic_or":
        single = logic_or([logic_or(a), logic_or(b)])
    elif cell_type in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(a), len(b))
        pairs = list(zip(extend(a, size, signed), extend(b, size, signed)))
        if any(x is not None and y is not None and x != y for x, y in pairs):
            single = 0
        elif all(x is not None and x == y for x, y in pairs):
            single = 1
        if single is not None and cell_type in ("$ne", "$nex"):
            single = 1 - single
    else:
        return [None] * width
    return [single] + [0] * (width - 1)


# Simulate one asserted reset
def simulate(netlist, order, asserted):
    values = dict(asserted)
    for index in order:
        cell = netlist.cells[index]
        for bit, value in zip(cell["pins"]["Y"], evaluate(cell, values)):
            if isinstance(bit, int) and value is not None:
                values[bit] = value
    return values


# Find the forced flop bits
def forced_bits(cell, values):
    pins = cell["pins"]
    parameters = cell["parameters"]
    q = pins["Q"]
    forced = set()

    def active(pin, polarity):
        return [value == polarity for value in values_of(pins[pin], values)]

    enabled = True
    if "EN" in pins:
        enabled = values_of(pins["EN"], values)[0] == parameters["EN_POLARITY"]
    if "ARST" in pins and active("ARST", parameters["ARST_POLARITY"])[0]:
        return set(nets(q))
    if "ALOAD" in pins and active("ALOAD", parameters["ALOAD_POLARITY"])[0]:
        return {bit for bit, value in zip(q, values_of(pins["AD"], values)) if isinstance(bit, int) and value is not None}
    if "SET" in pins:
        set_active = active("SET", parameters["SET_POLARITY"])
        clear_active = active("CLR", parameters["CLR_POLARITY"])
        forced |= {bit for bit, s, c in zip(q, set_active, clear_active) if isinstance(bit, int) and (s or c)}
    if "SRST" in pins:
        srst = values_of(pins["SRST"], values)[0]
        if srst == parameters["SRST_POLARITY"] and (cell["type"] != "$sdffce" or enabled):
            return set(nets(q))
        if srst is None:
            return forced
    if enabled:
        forced |= {bit for bit, value in zip(q, values_of(pins["D"], values)) if isinstance(bit, int) and value is not None}
    return forced


# Trace back to input ports
def trace_to_ports(netlist, start_bits, through_latch_data):
    ports = set()
    seen = set()
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.input_bits:
            ports.add(netlist.input_bits[bit][0])
            continue
        if bit not in netlist.drivers:
            continue
        cell = netlist.cells[netlist.drivers[bit][0]]
        if cell["kind"] == "logic":
            for pin, bits in cell["pins"].items():
                if pin != "Y":
                    stack.extend(nets(bits))
        elif cell["kind"] == "latch":
            stack.extend(nets(cell["pins"]["EN"]))
            if through_latch_data:
                stack.extend(nets(cell["pins"]["D"]))
    return ports


# Spread the resets forward. Latches pass them on, so that a reset in a clock
# gate's enable reaches the clock pins of the flops behind the gate.
def propagate(netlist, sources):
    tainted = {}
    queue = collections.deque()
    for bit, label in sources:
        if label not in tainted.setdefault(bit, {}):
            tainted[bit][label] = None
            queue.append((bit, label))
    while queue:
        bit, label = queue.popleft()
        for index, pin, position in netlist.loads.get(bit, ()):
            cell = netlist.cells[index]
            if cell["kind"] not in ("logic", "latch"):
                continue
            for output in netlist.fanout(cell, pin, position):
                if not isinstance(output, int):
                    continue
                labels = tainted.setdefault(output, {})
                if label not in labels:
                    labels[label] = bit
                    queue.append((output, label))
    return tainted


def path(netlist, tainted, bit, label):
    chain = []
    while bit is not None:
        name = netlist.label(bit)
        if netlist.public(bit) and (not chain or chain[-1] != name):
            chain.append(name)
        bit = tainted[bit][label]
    chain.reverse()
    return chain


# Find the readers of a register
def readers(netlist, start_bits, clock_of):
    found = set()
    seen = set(start_bits)
    stack = list(start_bits)
    while stack:
        bit = stack.pop()
        if bit in netlist.output_bits:
            found.add(f"port {netlist.output_bits[bit]}")
        for index, pin, position in netlist.loads.get(bit, ()):
            cell = netlist.cells[index]
            if cell["kind"] in ("logic", "latch"):
                for output in netlist.fanout(cell, pin, position):
                    if isinstance(output, int) and output not in seen:
                        seen.add(output)
                        stack.append(output)
            elif cell["kind"] == "flop":
                found |= clock_of(nets(cell["pins"]["CLK"]))
            elif cell["kind"] == "macro":
                clock_pins = [name for name in cell["pins"] if "clk" in name and cell["directions"].get(name) == "input"]
                found |= clock_of([bit for name in clock_pins for bit in nets(cell["pins"][name])])
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail on flops without reset whose D, enable or clock gate sees an asynchronously asserting reset.")
    parser.add_argument("rtl", nargs="+", help="RTL files, package first")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM models, read as black boxes")
    parser.add_argument("--top", default="ptu")
    parser.add_argument("--out", required=True, help="folder for the log, netlist and report")
    parser.add_argument("--expect", action="append", default=[], metavar="REGISTER",
                        help="pass only when the check fails on exactly these registers")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        status = check(args)
    except CannotRun as error:
        say(f"FAIL: reset cones cannot run: {error}")
        status = 2
    with open(os.path.join(args.out, "report.txt"), "w") as file:
        file.write("\n".join(report_lines) + "\n")
    return status


def check(args):
    for file_name in args.rtl + args.macros:
        if not os.path.isfile(file_name):
            raise CannotRun(f"no file {file_name}")
    json_file = os.path.join(args.out, "netlist.json")
    list_file = os.path.join(args.out, "netlist.registers.txt")
    for old in (json_file, list_file):
        if os.path.exists(old):
            os.remove(old)
    build_netlist(args, json_file)

    progress("loading the netlist")
    registers = read_registers(list_file)
    netlist = Netlist(json_file, args.top, registers)
    kinds = collections.Counter(cell["kind"] for cell in netlist.cells)
    flops = [cell for cell in netlist.cells if cell["kind"] == "flop"]
    flop_bits = sum(len(nets(cell["pins"]["Q"])) for cell in flops)
    progress(f"{len(netlist.cells)} cells: {len(flops)} flop cells of {flop_bits} bits in {len(registers)} registers, "
             f"{kinds['latch']} latches, {kinds['macro']} macros")
    if not flop_bits:
        raise CannotRun("no flops in the netlist")

    # Clock ports of a net
    clock_cache = {}

    def clock_of(bits):
        ports = set()
        for bit in bits:
            if bit not in clock_cache:
                clock_cache[bit] = frozenset(trace_to_ports(netlist, [bit], False))
            ports |= clock_cache[bit]
        return ports

    # Group async flops by reset
    domains = collections.OrderedDict()
    for cell in flops:
        async_pins = [pin for pin in ASYNC_PINS if pin in cell["pins"]]
        if not async_pins:
            continue
        key = tuple(bit for pin in async_pins for bit in nets(cell["pins"][pin]))
        domains.setdefault(key, []).append(cell)
    if not domains:
        raise CannotRun("no flop has an asynchronous clear or preset, so there is no reset to trace")

    # Seed the reset sources
    sources = []
    asserted_by_domain = []
    for key, cells in domains.items():
        asserted = {}
        ports = trace_to_ports(netlist, list(key), True)
        for cell in cells:
            parameters = cell["parameters"]
            for bit in nets(cell["pins"]["Q"]):
                sources.append((bit, netlist.label(bit)))
            if "ARST" in cell["pins"]:
                for bit in nets(cell["pins"]["ARST"]):
                    asserted[bit] = parameters["ARST_POLARITY"]
                value = parameters["ARST_VALUE"]
                for position, bit in enumerate(cell["pins"]["Q"]):
                    if isinstance(bit, int):
                        asserted[bit] = (value >> position) & 1
        for bit, (name, index, width) in netlist.input_bits.items():
            if name in ports:
                sources.append((bit, f"port {name}" if width == 1 else f"port {name}[{index}]"))
        clocks = clock_of([bit for cell in cells for bit in nets(cell["pins"]["CLK"])])
        asserted_by_domain.append((" ".join(sorted(ports)) or "unknown", asserted, clocks))
    progress(f"{len(sources)} reset sources: {', '.join(sorted(label for _, label in sources))}")

    tainted = propagate(netlist, sources)
    progress(f"{len(tainted)} nets in the fan-out of the resets")

    # A flop has a reset when asserting the reset of its own clock forces it
    # to a constant. This also holds for a flop whose D is the reset itself,
    # which opt_dff leaves a plain $dff, and not for a $sdff whose clear
    # comes from elsewhere.
    order = netlist.logic_order()
    reset_bits = set()
    for name, asserted, clocks in asserted_by_domain:
        values = simulate(netlist, order, asserted)
        forced = set()
        for cell in flops:
            if clock_of(nets(cell["pins"]["CLK"])) & clocks:
                forced |= forced_bits(cell, values)
        if not forced - set(asserted):
            raise CannotRun(f"asserting {name} forces no flop to a constant")
        progress(f"asserting {name} forces {len(forced)} flop bits to a constant")
        reset_bits |= forced

    # Check each flop bit without reset
    offenders = collections.OrderedDict()
    unreset_bits = 0
    for cell in flops:
        pins = cell["pins"]
        for position, q in enumerate(pins["Q"]):
            if not isinstance(q, int) or q in reset_bits:
                continue
            unreset_bits += 1
            for pin in FLOP_PINS[cell["type"]]:
                if pin in ("D", "AD"):
                    hit = [pins[pin][position]] if pins[pin][position] in tainted else []
                else:
                    hit = [bit for bit in nets(pins[pin]) if bit in tainted]
                if not hit:
                    continue
                name, index, width, _ = netlist.names.get(q, (f"net {q}", 0, 1, False))
                entry = offenders.setdefault((name, pin), {"width": width, "indices": set(), "labels": set(),
                                                           "bit": hit[0], "q": [], "clock": nets(pins["CLK"])})
                entry["indices"].add(index)
                entry["labels"] |= set(tainted[hit[0]])
                entry["q"].append(q)
    progress(f"{flop_bits - unreset_bits} flop bits with reset, {unreset_bits} without reset checked")

    # Note macro inputs in a reset cone
    for cell in netlist.cells:
        if cell["kind"] != "macro":
            continue
        for pin, bits in sorted(cell["pins"].items()):
            if cell["directions"].get(pin) == "input" and any(bit in tainted for bit in nets(bits)):
                say(f"  note: macro {cell['name']} input {pin} is in a reset cone, not checked")

    # Report the offenders
    offending = collections.OrderedDict()
    for (name, pin), entry in offenders.items():
        offending.setdefault(name, []).append(pin)
        own = clock_of(entry["clock"])
        read = readers(netlist, entry["q"], clock_of)
        other = sorted(read - own - {port for port in read if port.startswith("port ")})
        shown = sorted(entry["labels"], key=lambda label: (label.startswith("port "), label))
        pin_name = "CLK (clock gate enable)" if pin == "CLK" else pin
        say(f"  {bit_range(name, entry['width'], entry['indices'])} {pin_name}: {', '.join(shown)}")
        say(f"    path: {' -> '.join(path(netlist, tainted, entry['bit'], shown[0]))}")
        say(f"    clock {' '.join(sorted(own)) or 'none'}, read by {', '.join(sorted(read)) or 'nothing'}"
            f"{', another clock domain reads it' if other else ''}")
    say(f"reset cones: {len(offending)} registers without reset have a reset in the cone of {len(offenders)} of their pins")

    found = set(offending)
    if args.expect:
        expected = set(args.expect)
        if found == expected:
            say(f"PASS: the check fails as it must, on exactly {' '.join(sorted(expected))}")
            return 0
        if expected - found:
            say(f"FAIL: offenders missing: {' '.join(sorted(expected - found))}")
        if found - expected:
            say(f"FAIL: offenders not expected: {' '.join(sorted(found - expected))}")
        return 1
    if found:
        say(f"FAIL: {len(found)} registers without reset have a reset in their cone")
        return 1
    say("PASS: no flop without reset has a reset in its cone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
