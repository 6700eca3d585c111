# Gate-level simulation support

import os
import re
import sys

KIT_MODEL_DIR = "platforms/asap7/verilog/stdcell"
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "macros")
MACROS = ["fakeram_256x128", "fakeram7_64x21", "fakeregfile_128x64", "fakeregfile_64x64"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLOP_OUTPUT_DELAY_NS = "0.01"

MODULE_TEXT = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE_TEXT = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def log(prefix, message):
    print(f"{prefix}: {message}", flush=True)


def kit_model_paths():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    paths = [os.path.join(flow_home, KIT_MODEL_DIR, name) for name in KIT_MODEL_FILES]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cell model file {path} is missing")
    return paths


def masters_used(netlist_text):
    masters = {}
    for match in INSTANCE.finditer(netlist_text):
        master = match.group(1)
        if master in NOT_CELLS:
            continue
        masters[master] = masters.get(master, 0) + 1
    return masters


def read_kit_models():
    modules = {}
    primitives = {}
    for path in kit_model_paths():
        with open(path) as handle:
            text = handle.read()
        for match in PRIMITIVE_TEXT.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE_TEXT.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def output_pins(module_text):
    pins = set()
    for declaration in re.findall(r"^\s*output\s+([^;]+);", module_text, re.M):
        for name in declaration.split(","):
            pins.add(name.strip())
    return pins


def delay_flop_output(module_text):
    # Delay the flop output by 10 ps. The clock tree is zero-delay in this
    # simulation, so without it a flop on a shallow clock branch can update
    # before a deeper one samples, and the chain would skip a bit.
    if not re.search(r"\baltos_dff", module_text):
        return module_text
    return re.sub(r"\bbuf\s*\((Q|QN)\s*,", rf"buf #({FLOP_OUTPUT_DELAY_NS}) (\1,", module_text)


def drop_timing_gates(module_text):
    # Drop the gates that feed only the timing-check conditions. Specify
    # blocks are ignored in this simulation, and these gates cost about a
    # quarter of the scan shift run time.
    return re.sub(r"(// Additional timing gates\n).*?(?=^\s*specify\b)", r"\1", module_text, flags=re.S | re.M)


def write_cell_library(netlist_text, out_path, prefix):
    masters = masters_used(netlist_text)
    modules, primitives = read_kit_models()

    # Build one model per master, renaming the RVT model for L and SL
    pieces = []
    pins = {}
    missing = []
    physical = 0
    for master in sorted(masters):
        if master in MACROS:
            continue
        if PHYSICAL_ONLY.match(master):
            pieces.append(f"module {master};\nendmodule\n")
            physical += 1
            continue
        match = CELL_NAME.match(master)
        rvt_name = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if rvt_name not in modules:
            missing.append(master)
            continue
        text = re.sub(rf"^module\s+{rvt_name}\b", f"module {master}", modules[rvt_name], flags=re.M)
        text = delay_flop_output(drop_timing_gates(text))
        pieces.append("`celldefine\n" + text + "\n`endcelldefine\n")
        pins[master] = output_pins(text)
    if missing:
        fail(f"no cell model for {len(missing)} masters, first {missing[0]}")

    # Write the primitives once, then the cells
    with open(out_path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for name in sorted(primitives):
            handle.write(primitives[name] + "\n\n")
        for piece in pieces:
            handle.write(piece + "\n")
    log(prefix, f"{len(pins)} cell models and {physical} empty physical cells in {out_path}")
    return masters, pins


def check_name_clashes(netlist_text, source):
    # Verilog forbids a net and an instance of one name in one scope, so no
    # simulator reads such a netlist.
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]+\]\s*)?(\\\S+|[\w$]+)\s*;", netlist_text, re.M))
    clashes = sorted(match.group(2) for match in INSTANCE.finditer(netlist_text)
                     if match.group(1) not in NOT_CELLS and match.group(2) in nets)
    if clashes:
        fail(f"{len(clashes)} instances in {source} share their name with a net, "
             f"first {clashes[0]}, so the netlist is not legal Verilog")


def macro_models():
    paths = [os.path.join(MACRO_DIR, f"{name}.sv") for name in MACROS]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"macro model {path} is missing")
    return [os.path.normpath(path) for path in paths]


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()
