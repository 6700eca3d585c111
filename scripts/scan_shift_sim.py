#!/usr/bin/env python3
# PTU scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "gate"))
from cell_models import check_name_clashes, fail, log, macro_models, read_text, write_cell_library  # noqa: E402

TESTBENCH = os.path.join(ROOT, "tb", "gate", "ptu_scan_tb.sv")
PREFIX = "scan-sim"
CHAIN_COUNT = 16
CLOCK_PORTS = ("clk_core", "clk_apb")
EXTRA_CYCLES = 64
BUFFERS = ("BUF", "HB")

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")


def plain_name(name):
    # Database names escape brackets, Verilog names start with a backslash
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(read_text(path, "chain list").splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path} line {number} does not parse")
        index, clock, length = int(fields[0]), fields[1], int(fields[2])
        names = [plain_name(name) for name in fields[3:]]
        if clock not in CLOCK_PORTS:
            fail(f"{path} line {number}: chain {index} has unknown clock {clock}")
        if len(names) != length:
            fail(f"{path} line {number}: chain {index} gives length {length} but names {len(names)} flops")
        if index in chains:
            fail(f"{path} line {number}: chain {index} is listed twice")
        chains[index] = {"clock": clock, "length": length, "flops": names}
    missing = [index for index in range(CHAIN_COUNT) if index not in chains]
    extra = [index for index in chains if index >= CHAIN_COUNT]
    if missing or extra:
        fail(f"{path} must list chains 0 to {CHAIN_COUNT - 1}, missing {missing}, extra {extra}")
    return chains


def read_netlist(text, output_pins):
    ports = {}
    instances = {}
    drivers = {}
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        port = PORT.match(statement)
        if port:
            ports[port.group(4)] = port.group(1)
            continue
        alias = ASSIGN.match(statement)
        if alias:
            name = f"assign {alias.group(1)}"
            instances[name] = ("assign", {"A": alias.group(2)})
            drivers.setdefault(alias.group(1), []).append((name, "Y"))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "wire"):
            continue
        master, name, connections = match.groups()
        pins = {pin: expression.strip() for pin, expression in PIN.findall(connections)}
        name = plain_name(name)
        instances[name] = (master, pins)
        for pin in output_pins.get(master, ()):
            net = pins.get(pin)
            if net:
                drivers.setdefault(net, []).append((name, pin))
    return ports, instances, drivers


def trace_chain(index, instances, drivers):
    # Walk back from scan_out through buffers and inverters to scan_in
    flops = []
    inverters = 0
    seen = set()
    net = f"scan_out[{index}]"
    target = f"scan_in[{index}]"
    while net != target:
        driving = drivers.get(net, [])
        if len(driving) != 1:
            return flops[::-1], inverters, f"net {net} has {len(driving)} drivers"
        name, pin = driving[0]
        if name in seen:
            return flops[::-1], inverters, f"{name} is reached twice, so the chain loops"
        seen.add(name)
        master, pins = instances[name]
        if master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif master.startswith(BUFFERS) or master == "assign":
            net = pins.get("A", "")
        elif master.startswith("INV"):
            inverters += 1
            net = pins.get("A", "")
        else:
            return flops[::-1], inverters, f"net {net} is driven by {name} ({master}), not a scan path cell"
    return flops[::-1], inverters, None


def clock_port(net, instances, drivers, cache):
    if net in cache:
        return cache[net]
    start = net
    for _ in range(64):
        if net in CLOCK_PORTS:
            break
        driving = drivers.get(net, [])
        if len(driving) != 1:
            net = f"undriven {net}"
            break
        master, pins = instances[driving[0][0]]
        if master.startswith("ICG"):
            net = pins.get("CLK", "")
        elif master.startswith(BUFFERS + ("INV",)) or master == "assign":
            net = pins.get("A", "")
        else:
            net = f"{master} output"
            break
    cache[start] = net
    return net


def write_pattern(path, cycles, seed):
    generator = random.Random(seed)
    pattern = []
    with open(path, "w") as handle:
        for _ in range(cycles):
            word = "".join(generator.choice("01") for _ in range(CHAIN_COUNT))
            pattern.append(word)
            handle.write(word + "\n")
    return pattern


def run_logged(command, log_path, timeout, echo):
    # Stream the simulator output so that progress shows while it runs
    deadline = time.time() + timeout
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if echo(line):
                print(line.rstrip(), flush=True)
            if time.time() > deadline:
                process.kill()
                process.wait()
                fail(f"{command[0]} ran past {timeout} s, see {log_path}")
        return process.wait()


def bit(word, index):
    return word[CHAIN_COUNT - 1 - index]


def find_delay(inputs, outputs, index):
    # Find the delay and inversion that explain the output, for the message
    for delay in range(1, len(outputs) // 2):
        for invert in (False, True):
            matched = 0
            for cycle in range(delay, len(outputs)):
                expected = bit(inputs[cycle - delay], index)
                if invert:
                    expected = "1" if expected == "0" else "0"
                if bit(outputs[cycle], index) != expected:
                    break
                matched += 1
            if matched == len(outputs) - delay:
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    start = time.time()
    failures = []

    # Read the chain list and the netlist
    chains = read_chain_list(args.chains)
    read_text(TESTBENCH, "testbench")
    netlist_text = read_text(args.netlist, "netlist")
    check_name_clashes(netlist_text, args.netlist)
    os.makedirs(args.out, exist_ok=True)
    cells = os.path.join(args.out, "cells.v")
    masters, output_pins = write_cell_library(netlist_text, cells, PREFIX)
    ports, instances, drivers = read_netlist(netlist_text, output_pins)
    log(PREFIX, f"{len(instances)} instances and {len(ports)} ports in {args.netlist}")
    for index in range(CHAIN_COUNT):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port.split("[")[0] not in ports:
                fail(f"netlist has no port {port.split('[')[0]}")

    # Trace every chain and hold it to the list
    clock_cache = {}
    listed = set()
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        traced, inverters, problem = trace_chain(index, instances, drivers)
        chain["inverters"] = inverters
        chain["problems"] = []
        if problem:
            chain["problems"].append(f"trace stops after {len(traced)} flops: {problem}")
        elif len(traced) != chain["length"]:
            chain["problems"].append(f"netlist traces {len(traced)} flops, list gives {chain['length']}")
        elif traced != chain["flops"]:
            position = next(i for i, (a, b) in enumerate(zip(traced, chain["flops"])) if a != b)
            chain["problems"].append(f"flop {position + 1} is {traced[position]} in the netlist, {chain['flops'][position]} in the list")
        for name in chain["flops"]:
            if name not in instances:
                chain["problems"].append(f"listed flop {name} is not in the netlist")
                break
            master, pins = instances[name]
            if not master.startswith("SDFH"):
                chain["problems"].append(f"listed flop {name} is a {master}")
                break
            port = clock_port(pins.get("CLK", ""), instances, drivers, clock_cache)
            if port != chain["clock"]:
                chain["problems"].append(f"flop {name} is clocked from {port}, list gives {chain['clock']}")
                break
        listed.update(chain["flops"])
        state = "; ".join(chain["problems"]) if chain["problems"] else "matches the list"
        log(PREFIX, f"chain {index} trace: {len(traced)} flops, {inverters} inverters, {state}")
    unchained = sorted(name for name, (master, _) in instances.items() if master.startswith("SDFH") and name not in listed)
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
        log(PREFIX, failures[-1])

    # Write the pattern, longer than twice the longest chain
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + EXTRA_CYCLES
    pattern_path = os.path.join(args.out, "pattern.txt")
    pattern = write_pattern(pattern_path, cycles, args.seed)
    log(PREFIX, f"longest chain {longest} flops, shifting {cycles} cycles with seed {args.seed}")

    # Compile
    binary = os.path.join(args.out, "scan.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-I", os.path.dirname(TESTBENCH), "-s", "ptu_scan_tb", "-o", binary, TESTBENCH, cells] + macro_models() + [args.netlist]
    log(PREFIX, "compiling with iverilog")
    status = run_logged(command, os.path.join(args.out, "compile.log"), args.timeout, lambda line: "error" in line)
    if status != 0 or not os.path.isfile(binary):
        fail(f"iverilog exited with {status}, see {args.out}/compile.log")
    log(PREFIX, f"compiled at {time.time() - start:.0f} s")

    # Simulate
    output_path = os.path.join(args.out, "scan_out.txt")
    if os.path.exists(output_path):
        os.remove(output_path)
    command = ["vvp", "-n", binary, f"+cycles={cycles}", f"+pattern={pattern_path}", f"+output={output_path}"]
    log(PREFIX, "simulating with vvp")
    status = run_logged(command, os.path.join(args.out, "sim.log"), args.timeout, lambda line: line.startswith("scan:"))
    if status != 0:
        fail(f"vvp exited with {status}, see {args.out}/sim.log")
    log(PREFIX, f"simulated at {time.time() - start:.0f} s")

    # Read the recorded outputs
    outputs = []
    for number, line in enumerate(read_text(output_path, "scan output").splitlines()):
        fields = line.split()
        if len(fields) != 2 or fields[0] != str(number) or len(fields[1]) != CHAIN_COUNT:
            fail(f"{output_path} line {number + 1} does not parse")
        outputs.append(fields[1].lower())
    if len(outputs) != cycles + 1:
        fail(f"{output_path} holds {len(outputs)} samples, expected {cycles + 1}")

    # Compare each chain with its delayed input
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        length = chain["length"]
        invert = (length + chain["inverters"]) % 2 == 1
        mismatches = 0
        unknown = 0
        first = None
        for cycle in range(length, cycles + 1):
            expected = bit(pattern[cycle - length], index)
            if invert:
                expected = "1" if expected == "0" else "0"
            actual = bit(outputs[cycle], index)
            if actual not in "01":
                unknown += 1
            if actual != expected:
                mismatches += 1
                if first is None:
                    first = f"cycle {cycle} gave {actual}, expected {expected}"
        checked = cycles + 1 - length
        polarity = "inverted" if invert else "true"
        if mismatches:
            seen = find_delay(pattern, outputs, index)
            if seen:
                hint = f", output matches a delay of {seen[0]} {'inverted' if seen[1] else 'true'}"
            else:
                hint = ", output matches no delay"
            chain["problems"].append(f"{mismatches} of {checked} bits wrong, {unknown} unknown, first {first}{hint}")
        state = "FAIL: " + "; ".join(chain["problems"]) if chain["problems"] else "pass"
        log(PREFIX, f"chain {index:2d} {chain['clock']:8s} {length:5d} flops, {polarity}, {checked} bits checked, {state}")
        if chain["problems"]:
            failures.append(f"chain {index}")

    elapsed = time.time() - start
    if failures:
        fail(f"{', '.join(failures)} ({elapsed:.0f} s)")
    log(PREFIX, f"PASS, {CHAIN_COUNT} chains of up to {longest} flops shift correctly ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
