#!/usr/bin/env python3
# ============================================================================
# mutant_proofs.py
# Proves surviving mutants equal to the original RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SYNTHESIS = "gatesyn"
CHECKER = "eqcheck"
YOSYS = "yosys"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
MACRO_LIBRARY = PLATFORM / "lib/NLDM/fakeram_256x128.lib"

# ----------------------------------------------------------------------------
# Memory clock gates
# ----------------------------------------------------------------------------
# Since release 1.2 each SRAM wrapper clocks its macro through a kit clock
# gate, which the reference synthesis has no model for. In all three
# wrappers (acl_table_sram, acl_descriptor_ram, acl_action_ram) the gate's
# enable is the macro's ce_in and its test enable is tied low, and the
# macro acts on a clock edge only while ce_in is high (its model, and the
# box compared at its pins). A gate that always passes the clock therefore
# gives the same state and outputs on every edge, and both sides of each
# proof take the same model. The gates' own cycle behaviour is checked by
# the bench's clock probes, not here.
CLOCK_GATE_MODEL = """\
module ICGx6p67DC_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
"""

# ----------------------------------------------------------------------------
# Environment of the slice
# ----------------------------------------------------------------------------
# Assumption: upd_valid is never high on two clock edges in a row at the
# slice ports. The wrapper drops a second upd_valid in a row, so every
# sequence the wrapped slice sees obeys the rule, and every sequence that
# obeys it passes unchanged. Both designs are wrapped alike.
SLICE_ENVIRONMENT = """\
module acl_slice_environment
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    key_valid,
  input  logic [KEY_WIDTH-1:0]    key_data,
  input  logic                    key_slot,
  input  logic                    key_commit,
  input  logic                    upd_valid,
  input  logic [1:0]              upd_op,
  input  logic [LOCAL_BITS-1:0]   upd_bit,
  input  logic [KEY_WIDTH-1:0]    upd_lo,
  input  logic [KEY_WIDTH-1:0]    upd_hi,
  output logic                    upd_busy,
  output logic                    upd_done,
  output logic                    res_valid,
  output logic                    res_hit,
  output logic [LOCAL_BITS-1:0]   res_index,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [KEY_BYTES-1:0]    bist_fail,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic upd_valid_last;
  logic upd_valid_kept;

  assign upd_valid_kept = upd_valid & ~upd_valid_last;

  always_ff @(posedge clk) begin
    upd_valid_last <= upd_valid_kept;
  end

  acl_slice u_slice (
    .upd_valid (upd_valid_kept),
    .*
  );

endmodule
"""

# ----------------------------------------------------------------------------
# Invariants of the stand-in proofs
# ----------------------------------------------------------------------------
# {g:NAME} and {m:NAME} stand for register NAME of the original and of the
# mutant. Registers outside the exempt list are equal in both designs.


def clear_invariants():
    """Clearing order of the descriptor store, original against mutant."""
    # The mutant clears address pi(c) in step c, where pi flips bit 7 of
    # the even steps. pi is its own inverse, so address a is cleared in the
    # mutant by step c when pi(a) < c.
    lines = ["{g:state} != 4'd0 || "
             "({m:clear_address__stored} ^ 8'h80) == ({g:clear_address} ^ {~{g:clear_address}[0], 7'd0})"]
    for address in range(256):
        permuted = address ^ (0 if address & 1 else 0x80)
        word = f"u_descriptor_ram.u_ram.memory[{address}]"
        lines.append(f"{{g:state}} == 4'd0 ? "
                     f"(({{g:clear_address}} <= 8'd{address} || {{g:{word}}} == 256'd0) && "
                     f"({{g:clear_address}} <= 8'd{permuted} || {{m:{word}}} == 256'd0)) : "
                     f"{{g:{word}}} == {{m:{word}}}")
    # The read register is compared only where the answer reads it
    lines.append("({g:state} != 4'd2 && {g:state} != 4'd3) || "
                 "{g:u_descriptor_ram.u_ram.rd_out} == {m:u_descriptor_ram.u_ram.rd_out}")
    return lines


# The range register is read only when table 1 loads its counters, two
# edges after upd_valid, and by then the mutant's bit has flipped back.
HIGH_BOUND_INVARIANTS = [
    "!{g:u_slice.upd_valid_q} || "
    "({g:u_slice.upd_hi_q}[9] == {m:u_slice.upd_hi_q__stored}[9] && {g:upd_valid_last})",
    "!({g:u_slice.g_table[1].u_channel.load} && !{g:u_slice.g_table[1].u_channel.full_range}) || "
    "{g:u_slice.upd_hi_q}[9] != {m:u_slice.upd_hi_q__stored}[9]",
]

# Without the environment the same relation cannot be kept.
UNCONSTRAINED_INVARIANTS = [
    "!{g:upd_valid_q} || {g:upd_hi_q}[9] == {m:upd_hi_q__stored}[9]",
    "!({g:g_table[1].u_channel.load} && !{g:g_table[1].u_channel.full_range}) || "
    "{g:upd_hi_q}[9] != {m:upd_hi_q__stored}[9]",
]

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
RULE_MANAGER_SOURCES = ["rtl/common/acl_pkg.sv", "rtl/top/acl_config_queue.sv", "rtl/top/acl_translator.sv",
                        "rtl/top/acl_descriptor_ram.sv", "models/fakeram7_256x256.sv",
                        "rtl/top/acl_rule_manager.sv"]

PROOFS = {
    # The rule manager holds the mutant and the whole descriptor store, so
    # equality at its ports carries to the top's. The store is modelled,
    # because the mutant changes its address pins.
    "clear_address": {
        "mutant": "rtl/top/acl_rule_manager.sv:513: u_rule_manager.clear_address[7] inverted",
        "top": "acl_rule_manager",
        "sources": RULE_MANAGER_SOURCES,
        "register": "clear_address",
        "bit": 7,
        "reset": {"reset_n": 0},
        "reset_cycles": 1,
        # Shift keeps the store from writing, so scan_en is held low as in
        # functional mode.
        "constants": {"scan_en": 0},
        "environment": False,
        "exempt": [r"u_descriptor_ram\.u_ram\.memory\[\d+\]", r"u_descriptor_ram\.u_ram\.rd_out"],
        "invariants": clear_invariants,
        # The step is split by every value of state. Outside the clearing
        # (state 0) the two stores hold the same words, so the words are
        # shared there, and a fixed state lets the designs' store logic merge.
        "cases": [{"fixed": {"state": 0}, "shared": []}] +
                 [{"fixed": {"state": value}, "shared": [r"u_descriptor_ram\.u_ram\.memory\[\d+\]"]}
                  for value in range(1, 16)],
    },
    "upd_hi_q": {
        "mutant": "rtl/slice/acl_slice.sv:89: upd_hi_q[9] inverted",
        "top": "acl_slice",
        "sources": "designs/acl_slice.json",
        "register": "u_slice.upd_hi_q",
        "bit": 9,
        "reset": {"rst_n": 0},
        "reset_cycles": 3,
        "constants": {},
        "environment": True,
        "exempt": [],
        "invariants": lambda: HIGH_BOUND_INVARIANTS,
    },
    # Failing input: the same mutant with no rule on upd_valid
    "upd_hi_q_unconstrained": {
        "mutant": "rtl/slice/acl_slice.sv:89: upd_hi_q[9] inverted, upd_valid free",
        "top": "acl_slice",
        "sources": "designs/acl_slice.json",
        "register": "upd_hi_q",
        "bit": 9,
        "reset": {"rst_n": 0},
        "reset_cycles": 3,
        "constants": {},
        "environment": False,
        "exempt": [],
        "invariants": lambda: UNCONSTRAINED_INVARIANTS,
    },
}


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def run(command, log, cwd=None, timeout=None):
    """Runs a command into its log; a time-out or missing program gives None."""
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout).returncode
    except (subprocess.TimeoutExpired, OSError) as error:
        with open(log, "a") as handle:
            handle.write(f"\n{error}\n")
        return None


def identifier(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def sources_of(proof):
    if isinstance(proof["sources"], str):
        design = json.loads((ROOT / proof["sources"]).read_text())
        return [ROOT / path for path in design["files"]]
    return [ROOT / path for path in proof["sources"]]


class ProofError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reference and mutant
# ----------------------------------------------------------------------------
def write_reference(proof, folder, threads):
    """The original as a flat word-level reference, and its top name."""
    sources = sources_of(proof)
    gate_model = folder / "clock_gate_model.sv"
    gate_model.write_text(CLOCK_GATE_MODEL)
    sources.append(gate_model)
    top = proof["top"]
    if proof["environment"]:
        wrapper = folder / "environment.sv"
        wrapper.write_text(SLICE_ENVIRONMENT)
        sources.append(wrapper)
        top = "acl_slice_environment"
    reference = folder / "inputs" / "golden.v"
    command = [SYNTHESIS, "ref", "--top", top, "-o", str(reference), "--threads", str(threads),
               "--lib", str(MACRO_LIBRARY), "--findings", str(folder / "findings.txt"),
               "-I", str(ROOT / "rtl/common")] + [str(source) for source in sources]
    if run(command, folder / "reference.log") != 0:
        raise ProofError(f"no reference, see {folder / 'reference.log'}")
    return reference, top


def mutate(reference, target, register, bit):
    """Inverts Q bit `bit` of the register for every reader, its hold path included."""
    text = reference.read_text()
    name = identifier(register)
    stored = identifier(register + "__stored")
    inverted = identifier(register + "__inverted")
    declaration = re.search(r"^  wire \[(\d+):(\d+)\] " + re.escape(name) + r";\n", text, re.M)
    pin = f".Q({name})"
    if not declaration or text.count(pin) != 1:
        raise ProofError(f"register {register} is not the whole Q of one flip-flop in {reference}")
    high, low = int(declaration.group(1)), int(declaration.group(2))
    if not 0 <= bit <= high - low:
        raise ProofError(f"{register} has no bit {bit}")
    parts = []
    if low + bit < high:
        parts.append(f"{stored}[{high}:{low + bit + 1}]")
    parts.append(inverted)
    if bit > 0:
        parts.append(f"{stored}[{low + bit - 1}:{low}]")
    inserted = (f"  wire [{high}:{low}] {stored};\n"
                f"  wire {inverted};\n"
                f"  \\$not  #(\n    .A_SIGNED(32'd0),\n    .A_WIDTH(32'd1),\n    .Y_WIDTH(32'd1)\n"
                f"  ) mutant_inverter (\n    .A({stored}[{low + bit}]),\n    .Y({inverted})\n  );\n"
                f"  assign {name} = {{ {', '.join(parts)} }};\n")
    text = text.replace(pin, f".Q({stored})")
    text = text.replace(declaration.group(0), declaration.group(0) + inserted)
    target.write_text(text)


# ----------------------------------------------------------------------------
# Equivalence checker
# ----------------------------------------------------------------------------
def run_checker(proof, folder, top, wall, threads):
    """Original against the mutant from reset; returns the exit status and verdict line."""
    # The checker takes Yosys's word cells only in the original, so the
    # mutant is lowered to gate cells, with x read as 0.
    script = (f"read_liberty -lib {MACRO_LIBRARY}; read_verilog -icells {folder / 'mutant_coarse.v'}; "
              f"hierarchy -top {top}; techmap; setundef -zero; opt_clean; "
              f"write_verilog -noattr -noexpr {folder / 'inputs' / 'mutant.v'}")
    if run([YOSYS, "-q", "-p", script], folder / "lower.log") != 0:
        raise ProofError(f"mutant not lowered, see {folder / 'lower.log'}")

    reset = ", ".join(f"{port}: {value}" for port, value in proof["reset"].items())
    lines = ["input_paths:",
             "  - ['inputs/golden.v', 'inputs/golden.v.boxes']",
             "  - ['inputs/mutant.v', 'inputs/golden.v.boxes']",
             f"verilog_design1_top: '{top}'",
             f"verilog_design2_top: '{top}'",
             f"liberty_files: ['{MACRO_LIBRARY}']",
             "mode: reset",
             f"reset: {{{reset}}}",
             f"reset_cycles: {proof['reset_cycles']}",
             "golden_x: free",
             "coarse_cells: true",
             "fine_cells: both",
             "clock: ['clk']",
             f"budget_wall_s: {wall}",
             f"threads: {threads}",
             "report_json: 'report.json'",
             "trace_vcd: 'trace.vcd'"]
    if proof["constants"]:
        constants = ", ".join(f"{port}: {value}" for port, value in proof["constants"].items())
        lines.append(f"constants: {{{constants}}}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")

    status = run([CHECKER, "--config", "job.yaml"], folder / "check.log", cwd=folder, timeout=wall + 600)
    log = (folder / "check.log").read_text(errors="replace")
    verdicts = [line.split("[eqcheck] ", 1)[-1] for line in log.splitlines() if "Verdict:" in line]
    return status, verdicts[-1] if verdicts else "no verdict line"


# ----------------------------------------------------------------------------
# Stand-in: register correspondence with invariants
# ----------------------------------------------------------------------------
# Each design is cut at its flip-flops into one step of logic. The step
# check feeds both designs the same state wherever the registers are paired,
# assumes the invariants, and proves the outputs, the box pins, the paired
# next states and the invariants on the next state. It may be split into
# cases that fix a register to each of its values. The base check runs both
# designs from one power-up through the reset and proves the invariants
# after it. Both checks are combinational, so Yosys merges the logic that
# the designs share before the SAT solver sees it. A box's outputs are one
# input to both designs, as in the checker.
DFF = re.compile(r"  \\\$dff  #\(\n    \.CLK_POLARITY\(1'h1\),\n    \.WIDTH\(32'd(\d+)\)\n  \) (\S+) +\(\n"
                 r"    \.CLK\(([^\n]*)\),\n    \.D\(([^\n]*)\),\n    \.Q\(([^\n]*)\)\n  \);\n")


def cut_registers(source, target, module, top):
    """Writes the design with each flip-flop turned into a state input and a next-state output."""
    text = source.read_text()
    registers = {}
    declarations = []

    def replace(match):
        width, _, _, data, output = match.groups()
        name = plain(output)
        if identifier(name).strip() != output.strip():
            raise ProofError(f"flip-flop {match.group(2)} drives {output}, not one whole wire")
        index = len(registers)
        registers[name] = (index, int(width))
        declarations.append(f"  input [{int(width) - 1}:0] state_{index};\n"
                            f"  output [{int(width) - 1}:0] next_{index};\n")
        return f"  assign {output} = state_{index};\n  assign next_{index} = {data};\n"

    text = DFF.sub(replace, text)
    if re.search(r"\\\$(a|s)?dff|\\\$dffe|\\\$dlatch", text):
        raise ProofError(f"{source} has flip-flops or latches of another kind")
    header = re.search(r"^module " + re.escape(identifier(top).strip()) + r"\((.*?)\);\n", text, re.M | re.S)
    if not header:
        raise ProofError(f"no module {top} in {source}")
    ports = header.group(1) + "".join(f", state_{index}, next_{index}" for index, _ in registers.values())
    text = text.replace(header.group(0), f"module {module}({ports});\n" + "".join(declarations), 1)
    target.write_text(text)
    return registers


def port_list(path, module):
    """Ports of a module as written by Yosys: name to (direction, width)."""
    text = path.read_text()
    body = text[text.index(f"module {module}("):]
    body = body[:body.index("endmodule")]
    ports = {}
    for direction, high, name in re.findall(r"^  (input|output) (?:\[(\d+):0\] )?(\\\S+ |\S+);", body, re.M):
        ports[plain(name)] = (direction, int(high or 0) + 1)
    return ports


def prepare_stand_in(proof, folder, top):
    """Step logic of both designs, with the boxes turned into ports."""
    flat = {}
    for design, source in (("golden", folder / "inputs" / "golden.v"), ("mutant", folder / "mutant_coarse.v")):
        opened = folder / f"{design}_open.v"
        script = (f"read_liberty -lib {MACRO_LIBRARY}; read_verilog -icells {source}; hierarchy -top {top}; "
                  f"expose -evert t:fakeram*; setundef -zero; "
                  f"write_verilog -noattr -noexpr {opened}")
        if run([YOSYS, "-q", "-p", script], folder / f"{design}_open.log") != 0:
            raise ProofError(f"{design} not opened, see {folder / f'{design}_open.log'}")
        step = folder / f"{design}_step.v"
        registers = cut_registers(opened, step, design, top)
        flat[design] = (step, registers, port_list(step, design))
    return flat


class Pairing:
    """Pairs registers by name, the mutated one with its stored copy."""

    def __init__(self, proof, golden, mutant):
        self.register = proof["register"]
        self.stored = self.register + "__stored"
        exempt = [re.compile(pattern) for pattern in proof["exempt"]]
        expected = set(golden) - {self.register} | {self.stored}
        if set(mutant) != expected:
            raise ProofError("the mutant's registers do not match the original's")
        self.exempt = {name for name in golden if name == self.register or any(p.fullmatch(name) for p in exempt)}
        self.paired = sorted(set(golden) - self.exempt)

    def mutant_name(self, name):
        return self.stored if name == self.register else name


def sharing_invariants(proof, pairing, golden):
    """Equality of each register that a case shares, wherever that case holds."""
    # A case that shares a register assumes it equal in both designs, so
    # the equality is proved on every next state as well.
    conditions = {}
    for case in proof.get("cases", []):
        condition = " && ".join(f"{{g:{name}}} == {golden[name][1]}'d{value}"
                                for name, value in case["fixed"].items()) or "1'b1"
        patterns = [re.compile(pattern) for pattern in case["shared"]]
        for name in pairing.exempt:
            if any(pattern.fullmatch(name) for pattern in patterns):
                conditions.setdefault(name, []).append(f"({condition})")
    return [f"!({' || '.join(terms)}) || {{g:{name}}} == {{m:{name}}}" for name, terms in sorted(conditions.items())]


def check_cases(proof, pairing, golden):
    """The cases must fix paired registers and cover every value they can take."""
    cases = proof.get("cases", [])
    if not cases:
        return
    names = {tuple(sorted(case["fixed"])) for case in cases}
    if len(names) != 1:
        raise ProofError("the cases do not all fix the same registers")
    names = next(iter(names))
    if any(name not in pairing.paired for name in names):
        raise ProofError("a case fixes a register that is not paired")
    values = {tuple(case["fixed"][name] for name in names) for case in cases}
    needed = 1
    for name in names:
        needed *= 2 ** golden[name][1]
    if len(values) != needed or len(cases) != needed:
        raise ProofError(f"the cases cover {len(values)} of {needed} values of {', '.join(names)}")


def render(invariant, resolve):
    return re.sub(r"\{([gm]):([^}]+)\}", lambda match: resolve(match.group(1), match.group(2)), invariant)


def instance(module, name, inputs, states, outputs, nexts):
    connections = [f"    .{identifier(port)}({wire})" for port, wire in inputs.items()]
    connections += [f"    .state_{index}({wire})" for index, wire in states.items()]
    connections += [f"    .{identifier(port)}({wire})" for port, wire in outputs.items()]
    connections += [f"    .next_{index}({wire})" for index, wire in nexts.items()]
    return [f"  {module} {name} ("] + [",\n".join(connections)] + ["  );"]


def write_step(proof, flat, pairing, target, fixed, shared):
    _, golden, golden_ports = flat["golden"]
    _, mutant, _ = flat["mutant"]
    inputs = {name: width for name, (direction, width) in golden_ports.items()
              if direction == "input" and not re.fullmatch(r"state_\d+", name)}
    outputs = {name: width for name, (direction, width) in golden_ports.items()
               if direction == "output" and not re.fullmatch(r"next_\d+", name)}
    declarations, ports = [], []
    wire = {}
    for number, (name, width) in enumerate(sorted(inputs.items())):
        wire[("in", name)] = f"in_{number}"
        ports.append(f"in_{number}")
        declarations.append(f"  input [{width - 1}:0] in_{number};")
    shared = [re.compile(pattern) for pattern in shared]
    for name in sorted(golden):
        index, width = golden[name]
        if name in pairing.exempt and not any(pattern.fullmatch(name) for pattern in shared):
            current = [("g", f"g_state_{index}"), ("m", f"m_state_{index}")]
        else:
            current = [("g", f"state_{index}"), ("m", f"state_{index}")]
        for side, net in current:
            wire[(side, "state", name)] = net
            if name in fixed and net not in ports:
                # A fixed register is a constant, which Yosys folds into both designs
                ports.append(net)
                declarations.append(f"  wire [{width - 1}:0] {net} = {width}'d{fixed[name]};")
            elif net not in ports:
                ports.append(net)
                declarations.append(f"  input [{width - 1}:0] {net};")
        for side in "gm":
            wire[(side, "next", name)] = f"{side}_next_{index}"
            declarations.append(f"  wire [{width - 1}:0] {side}_next_{index};")
    for number, (name, width) in enumerate(sorted(outputs.items())):
        for side in "gm":
            wire[(side, "out", name)] = f"{side}_out_{number}"
            declarations.append(f"  wire [{width - 1}:0] {side}_out_{number};")

    inputs_only = [net for net in ports if not any(f" {net} = " in line for line in declarations)]
    lines = [f"module {target.stem}({', '.join(inputs_only)});"] + declarations
    for side, module, registers in (("g", "golden", golden), ("m", "mutant", mutant)):
        states = {registers[pairing.mutant_name(name) if side == "m" else name][0]: wire[(side, "state", name)]
                  for name in golden}
        nexts = {registers[pairing.mutant_name(name) if side == "m" else name][0]: wire[(side, "next", name)]
                 for name in golden}
        lines += instance(module, f"u_{module}", {name: wire[("in", name)] for name in inputs}, states,
                          {name: wire[(side, "out", name)] for name in outputs}, nexts)

    def resolver(kind):
        def resolve(side, name):
            name = pairing.register if name == pairing.stored else name
            return wire[(side, kind, name)]
        return resolve

    bit = proof["bit"]
    _, width = golden[pairing.register]
    other_bits = [f"{{g:{pairing.register}}}[{b}] == {{m:{pairing.stored}}}[{b}]" for b in range(width) if b != bit]
    invariants = other_bits + sharing_invariants(proof, pairing, golden) + proof["invariants"]()
    lines.append("  always @* begin")
    for port, value in proof["constants"].items():
        lines.append(f"    assume ({wire[('in', port)]} == {value});")
    for invariant in invariants:
        lines.append(f"    assume ({render(invariant, resolver('state'))});")
    for name in sorted(outputs):
        lines.append(f"    assert ({wire[('g', 'out', name)]} == {wire[('m', 'out', name)]});")
    for name in pairing.paired:
        lines.append(f"    assert ({wire[('g', 'next', name)]} == {wire[('m', 'next', name)]});")
    for invariant in invariants:
        lines.append(f"    assert ({render(invariant, resolver('next'))});")
    lines += ["  end", "endmodule"]
    target.write_text("\n".join(lines) + "\n")
    return len(outputs), len(pairing.paired), len(invariants)


def write_base(proof, flat, pairing, target, box_pins, zero_start):
    _, golden, golden_ports = flat["golden"]
    _, mutant, _ = flat["mutant"]
    inputs = {name: width for name, (direction, width) in golden_ports.items()
              if direction == "input" and not re.fullmatch(r"state_\d+", name)}
    outputs = {name: width for name, (direction, width) in golden_ports.items()
               if direction == "output" and not re.fullmatch(r"next_\d+", name)}
    frames = proof["reset_cycles"]
    declarations, ports, assumptions = [], [], []
    state = {}
    for name in sorted(golden):
        index, width = golden[name]
        if zero_start:
            declarations.append(f"  wire [{width - 1}:0] power_{index} = {width}'d0;")
        else:
            ports.append(f"power_{index}")
            declarations.append(f"  input [{width - 1}:0] power_{index};")
        state[("g", name)] = state[("m", name)] = f"power_{index}"

    # The boxes' outputs are shared, which holds only while their pins
    # agree. From some power-ups the pins part during the reset, so they are
    # compared through the reset only from a start of zeros.
    lines, checks = [], []
    for frame in range(frames):
        frame_inputs = {}
        for number, (name, width) in enumerate(sorted(inputs.items())):
            net = f"in_{frame}_{number}"
            frame_inputs[name] = net
            ports.append(net)
            declarations.append(f"  input [{width - 1}:0] {net};")
        for port, value in list(proof["reset"].items()) + list(proof["constants"].items()):
            assumptions.append(f"    assume ({frame_inputs[port]} == {value});")
        following = {}
        for side, module, registers in (("g", "golden", golden), ("m", "mutant", mutant)):
            key = (lambda name: pairing.mutant_name(name)) if side == "m" else (lambda name: name)
            states = {registers[key(name)][0]: state[(side, name)] for name in golden}
            nexts = {}
            for name in golden:
                index, width = golden[name]
                net = f"{side}_next_{frame}_{index}"
                declarations.append(f"  wire [{width - 1}:0] {net};")
                nexts[registers[key(name)][0]] = net
                following[(side, name)] = net
            outs = {}
            for number, (name, width) in enumerate(sorted(outputs.items())):
                net = f"{side}_out_{frame}_{number}"
                declarations.append(f"  wire [{width - 1}:0] {net};")
                outs[name] = net
            lines += instance(module, f"u_{module}_{frame}", frame_inputs, states, outs, nexts)
        for number, name in enumerate(sorted(outputs)):
            if zero_start and name in box_pins:
                checks.append(f"    assert (g_out_{frame}_{number} == m_out_{frame}_{number});")
        state = following

    def resolve(side, name):
        name = pairing.register if name == pairing.stored else name
        return state[(side, name)]

    bit = proof["bit"]
    _, width = golden[pairing.register]
    other_bits = [f"{{g:{pairing.register}}}[{b}] == {{m:{pairing.stored}}}[{b}]" for b in range(width) if b != bit]
    checks += [f"    assert ({state[('g', name)]} == {state[('m', name)]});" for name in pairing.paired]
    invariants = other_bits + sharing_invariants(proof, pairing, golden) + proof["invariants"]()
    checks += [f"    assert ({render(invariant, resolve)});" for invariant in invariants]
    text = ([f"module {target.stem}({', '.join(ports)});"] + declarations + lines +
            ["  always @* begin"] + assumptions + checks + ["  end", "endmodule"])
    target.write_text("\n".join(text) + "\n")


def prove(folder, flat, top_module, proof_file, shown, wall):
    """One combinational proof: 'proved', 'failed' or 'undecided', and the log."""
    log = folder / f"{top_module}.log"
    files = " ".join(str(flat[design][0]) for design in ("golden", "mutant"))
    # The assumptions must be met by some state and inputs, else every
    # assertion holds. Only their own logic is solved for that.
    script = (f"read_verilog -icells {files}; read_verilog -formal {proof_file}; hierarchy -top {top_module}; "
              f"proc; chformal -lower; flatten; opt -full; "
              f"tee -o {folder / (top_module + '_assumptions.txt')} sat -set-assumes -timeout {wall} t:$assume %ci*; "
              f"sat -prove-asserts -set-assumes -timeout {wall} -show {shown}")
    status = run([YOSYS, "-p", script], log, timeout=wall * 2 + 300)
    text = log.read_text(errors="replace") if log.exists() else ""
    assumptions = (folder / (top_module + "_assumptions.txt"))
    assumptions = assumptions.read_text(errors="replace") if assumptions.exists() else ""
    if status != 0 or "SAT solving finished - model found" not in assumptions:
        return "undecided", log, "the assumptions could not be met or the run did not finish"
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved", log, ""
    if "SAT proof finished - model found: FAIL!" in text:
        return "failed", log, ""
    return "undecided", log, "no answer from the SAT solver"


def run_stand_in(proof, folder, top, wall):
    flat = prepare_stand_in(proof, folder, top)
    pairing = Pairing(proof, flat["golden"][1], flat["mutant"][1])
    check_cases(proof, pairing, flat["golden"][1])
    original = port_list(folder / "inputs" / "golden.v", top)
    box_pins = {name for name, (direction, _) in flat["golden"][2].items()
                if direction == "output" and name not in original and not re.fullmatch(r"next_\d+", name)}
    print(f"  stand-in: {len(pairing.paired)} paired registers, {len(pairing.exempt)} exempt, "
          f"{len(box_pins)} box pins")
    results = []
    starts = [("any common power-up", False)] + ([("a start of zeros", True)] if box_pins else [])
    for number, (start, zero_start) in enumerate(starts):
        base_file = folder / f"base_{number}.v"
        write_base(proof, flat, pairing, base_file, box_pins, zero_start)
        started = time.time()
        base, base_log, why = prove(folder, flat, f"base_{number}", base_file, "in_0_0", wall)
        pins = ", box pins compared through the reset" if zero_start else ""
        print(f"  stand-in base case from {start}, {proof['reset_cycles']} reset cycles{pins}: {base} {why}"
              f"({time.time() - started:.0f} s, {base_log.name})")
        results.append(base)
    for number, case in enumerate(proof.get("cases", [{"fixed": {}, "shared": []}])):
        step_file = folder / f"step_{number}.v"
        outputs, paired, invariants = write_step(proof, flat, pairing, step_file, case["fixed"], case["shared"])
        started = time.time()
        step, step_log, why = prove(folder, flat, f"step_{number}", step_file, "in_0", wall)
        where = ", ".join(f"{name} = {value}" for name, value in case["fixed"].items()) or "any state"
        print(f"  stand-in induction step, {where}: {outputs} outputs and box pins, "
              f"{invariants} invariants, {step} {why}({time.time() - started:.0f} s, {step_log.name})")
        results.append(step)
    return 0 if all(result == "proved" for result in results) else 2


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def run_proof(name, proof, out, wall, threads, stand_in_only):
    folder = Path(os.path.realpath(out)) / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "inputs").mkdir(parents=True)
    started = time.time()
    print(f"MUTANT {name}: {proof['mutant']}", flush=True)
    if proof["environment"]:
        print("  assumes: upd_valid is never high on two edges in a row")
    for port, value in proof["constants"].items():
        print(f"  assumes: {port} held at {value}")
    try:
        reference, top = write_reference(proof, folder, threads)
        mutate(reference, folder / "mutant_coarse.v", proof["register"], proof["bit"])
        status = None
        if not stand_in_only:
            status, verdict = run_checker(proof, folder, top, wall, threads)
            print(f"  checker exit {status}: {verdict}")
            print(f"  checker wall time {time.time() - started:.0f} s", flush=True)
        if status == 0:
            outcome = 0
        elif status == 1:
            outcome = 1
            print(f"  counterexample: {folder / 'trace.vcd'}")
        elif status in (None, 2):
            outcome = run_stand_in(proof, folder, top, wall)
        else:
            print("  the checker could not run, so nothing was proved")
            outcome = 2
    except ProofError as error:
        print(f"  could not run: {error}")
        outcome = 2
    words = {0: "PROVED EQUIVALENT", 1: "NOT EQUIVALENT", 2: "UNDECIDED"}
    print(f"MUTANT {name} {words[outcome]} in {time.time() - started:.0f} s", flush=True)
    return outcome


# Exit status 0 means every proof held, 1 a counterexample, and 2 a proof
# left undecided or not run.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*", default=["clear_address", "upd_hi_q"])
    parser.add_argument("--out", default=str(ROOT / "build/mutant_proofs"))
    parser.add_argument("--wall", type=int, default=600, help="seconds for each checker run and SAT call")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stand-in-only", action="store_true", help="skip the checker")
    arguments = parser.parse_args()

    unknown = [name for name in arguments.proofs if name not in PROOFS]
    if unknown:
        print(f"unknown proofs: {unknown}; known: {sorted(PROOFS)}")
        return 2
    outcomes = [run_proof(name, PROOFS[name], arguments.out, arguments.wall, arguments.threads,
                          arguments.stand_in_only) for name in arguments.proofs]
    if 1 in outcomes:
        return 1
    return max(outcomes)


if __name__ == "__main__":
    os.environ.setdefault("TMPDIR", "/tmp")
    sys.stdout.reconfigure(line_buffering=True)
    sys.exit(main())
