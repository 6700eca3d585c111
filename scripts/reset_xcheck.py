#!/usr/bin/env python3
# PTU reset four-state check

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "gate"))
from cell_models import check_name_clashes, fail, log, macro_models, read_text, write_cell_library  # noqa: E402

TESTBENCH = os.path.join(ROOT, "tb", "gate", "ptu_reset_tb.sv")
PREFIX = "reset-sim"

# Handshake and response outputs, which must be known after reset
CONTROL_OUTPUTS = [
    "cmd_ready",
    "cpl_valid",
    "axi_awvalid",
    "axi_wvalid",
    "axi_bready",
    "tlbn_inv_valid",
    "tlbs_inv_valid",
    "apb_pready",
    "apb_pslverr",
]

# Payload outputs, reported when unknown
DATA_OUTPUTS = [
    "scan_out",
    "cpl_data",
    "axi_awaddr",
    "axi_wdata",
    "axi_wstrb",
    "apb_prdata",
    "tlbn_inv_data",
    "tlbs_inv_data",
]

SAMPLE = re.compile(r"^sample (\S+) (\d+) (\w+) ([01xzXZ]+)$")


def netlist_outputs(netlist_text):
    names = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]+\]\s*)?([\w$]+)\s*;", netlist_text, re.M):
        names.add(match.group(2))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    start = time.time()

    # Check the inputs and the output list
    netlist_text = read_text(args.netlist, "netlist")
    read_text(TESTBENCH, "testbench")
    outputs = netlist_outputs(netlist_text)
    if not outputs:
        fail(f"no output ports found in {args.netlist}")
    unknown_ports = [name for name in CONTROL_OUTPUTS + DATA_OUTPUTS if name not in outputs]
    if unknown_ports:
        fail(f"outputs missing from the netlist: {' '.join(unknown_ports)}")
    unlisted = sorted(outputs - set(CONTROL_OUTPUTS) - set(DATA_OUTPUTS))
    if unlisted:
        fail(f"netlist outputs not classed as control or data: {' '.join(unlisted)}")
    check_name_clashes(netlist_text, args.netlist)
    log(PREFIX, f"netlist {args.netlist}, {len(CONTROL_OUTPUTS)} control and {len(DATA_OUTPUTS)} data outputs")

    # Write the cell models
    os.makedirs(args.out, exist_ok=True)
    cells = os.path.join(args.out, "cells.v")
    write_cell_library(netlist_text, cells, PREFIX)

    # Compile
    binary = os.path.join(args.out, "reset.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    command = ["iverilog", "-g2012", "-I", os.path.dirname(TESTBENCH), "-s", "ptu_reset_tb", "-o", binary,
               TESTBENCH, cells] + macro_models() + [args.netlist]
    log(PREFIX, "compiling with iverilog")
    if os.path.exists(binary):
        os.remove(binary)
    with open(compile_log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(read_text(compile_log, "compile log")[-3000:])
        fail(f"iverilog exited with {result.returncode}, see {compile_log}")
    log(PREFIX, f"compiled in {time.time() - start:.0f} s")

    # Simulate
    sim_log = os.path.join(args.out, "sim.log")
    log(PREFIX, f"simulating with vvp, log in {sim_log}")
    try:
        with open(sim_log, "w") as handle:
            result = subprocess.run(["vvp", "-n", binary], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    sim_text = read_text(sim_log, "simulation log")
    for line in sim_text.splitlines():
        if line.startswith("reset:"):
            print(line, flush=True)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {sim_log}")
    if "reset: done" not in sim_text:
        fail(f"simulation did not reach its end, see {sim_log}")
    log(PREFIX, f"simulated in {time.time() - start:.0f} s")

    # Collect the samples
    samples = {}
    labels = []
    for line in sim_text.splitlines():
        match = SAMPLE.match(line.strip())
        if not match:
            continue
        label, sample_time, name, value = match.groups()
        if label not in samples:
            samples[label] = {}
            labels.append(label)
        samples[label][name] = (int(sample_time), value.lower())
    if len(labels) < 20:
        fail(f"only {len(labels)} samples in {sim_log}")
    for label in labels:
        absent = [name for name in CONTROL_OUTPUTS + DATA_OUTPUTS if name not in samples[label]]
        if absent:
            fail(f"sample {label} lacks {' '.join(absent)}")

    # Check control outputs in every sample
    failures = []
    for name in CONTROL_OUTPUTS:
        bad = [(label, samples[label][name]) for label in labels if re.search(r"[xz]", samples[label][name][1])]
        if bad:
            label, (sample_time, value) = bad[0]
            failures.append(name)
            log(PREFIX, f"{name}: unknown in {len(bad)} of {len(labels)} samples, first {label} at {sample_time} ps ({value})")
        else:
            final = samples[labels[-1]][name][1]
            log(PREFIX, f"{name}: known in all {len(labels)} samples, last value {final}")

    # Report unknown data bits in the last sample
    for name in DATA_OUTPUTS:
        value = samples[labels[-1]][name][1]
        unknown = len(re.findall(r"[xz]", value))
        log(PREFIX, f"{name}: {unknown} of {len(value)} bits unknown in the last sample (information)")

    elapsed = time.time() - start
    if failures:
        fail(f"{len(failures)} control outputs unknown after reset: {' '.join(failures)} ({elapsed:.0f} s)")
    log(PREFIX, f"PASS, {len(CONTROL_OUTPUTS)} control outputs known in {len(labels)} samples ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
