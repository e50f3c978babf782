#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Models of the kit cells that the RTL instantiates. The clock gate stays a black box and is
# taken apart later (ungate).
CELLS = """
module AND2x2_ASAP7_75t_R (input A, input B, output Y); assign Y = A & B; endmodule
module NAND2x2_ASAP7_75t_R (input A, input B, output Y); assign Y = ~(A & B); endmodule
module INVx1_ASAP7_75t_R (input A, output Y); assign Y = ~A; endmodule
module INVx2_ASAP7_75t_R (input A, output Y); assign Y = ~A; endmodule
module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

# Memory macros are cut out of both copies. Their read data become inputs that the copies
# share, and their other pins become compared outputs. With equal pins
# from the same start, the macros of both copies return the same data, so this is exact.
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]

# Scan-out clamp of the top with its real driver, the partition. Its output reaches only
# the top's scan_out port, and the clamp enable is left free so that both modes are covered.
# The clamp's instance line is the top's, so that a mutation file edits both alike.
SCAN_CLAMP_UNIT = """
module scan_clamp_unit
  import cabac_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [ENH_SCAN_CHAINS-1:0]  scan_in,
  input  logic [ENH_ENGINES-1:0]      engine_enable,
  input  logic [ENH_ENGINES-1:0]      coupling_enable,
  input  logic [ENH_ENGINES-1:0]      in_valid,
  input  logic [127:0]                in_data,
  input  logic                        in_last,
  input  logic                        in_error,
  input  logic [ENH_ENGINES-1:0]      rec_credit,
  input  logic [ENH_ENGINES-1:0]      il_wr_valid,
  input  logic [13*ENH_ENGINES-1:0]   il_wr_mb,
  input  logic [64*ENH_ENGINES-1:0]   il_wr_data,
  input  logic [ENH_ENGINES-1:0]      il_start,
  input  logic [ENH_ENGINES-1:0]      il_au_start,
  input  logic [8*ENH_ENGINES-1:0]    il_width,
  input  logic                        clamp_n,
  output logic [ENH_SCAN_CHAINS-1:0]  iso_scan_out
);

  logic [ENH_SCAN_CHAINS-1:0] enh_scan_out;

  cabac_enh u_enh (
    .core_clk (core_clk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode),
    .scan_in (scan_in), .scan_out (enh_scan_out), .engine_enable (engine_enable),
    .coupling_enable (coupling_enable), .in_valid (in_valid), .in_data (in_data),
    .in_last (in_last), .in_error (in_error), .in_credit (), .rec_valid (), .rec_data (),
    .rec_last (), .rec_credit (rec_credit), .il_wr_valid (il_wr_valid), .il_wr_mb (il_wr_mb),
    .il_wr_data (il_wr_data), .il_start (il_start), .il_au_start (il_au_start),
    .il_width (il_width), .il_hold (), .busy (), .bin_pulse ()
  );

  cabac_iso_clamp #(.WIDTH(ENH_SCAN_CHAINS)) u_clamp_scan_out (
    .signal_in (enh_scan_out), .clamp_n (clamp_n), .signal_out (iso_scan_out));

endmodule
"""


@dataclass
class Proof:
    name: str
    unit: str
    place: str
    reset: str = ""              # port held low in the first cycle
    constants: dict = field(default_factory=dict)
    parameters: dict = field(default_factory=dict)
    sed: str = ""                # mutation file, when another proof's
    rules: str = ""              # file that adds proof_assume, a rule of the unit's neighbours
    wrapper: str = ""
    engine: str = "abc pdr"
    defines: dict = field(default_factory=dict)
    boxes: list = field(default_factory=list)   # modules cut out as the macros are
    timeout: int = 900           # seconds for the whole proof, synthesis included


ENGINE = {"ENHANCED": 1, "ENGINE_ID": 2}
BASE_ENGINE = {"ENHANCED": 0, "ENGINE_ID": 0}
X4 = {"CABAC_ENGINES": 4}

# Units of the top, cut out as the macros are, for a proof on the top's own logic
TOP_UNITS = ["cabac_engine", "cabac_enh", "cabac_dispatch", "cabac_packer", "cabac_regs", "cabac_ahb_bridge",
             "cabac_refbus_pipe"]

# A proof's time-out is about twice the longest time that it took, alone or beside two others.
PROOFS = [
    Proof("top16", "scan_clamp_unit", "scan-out clamp, bit 2", reset="rst_n", wrapper=SCAN_CLAMP_UNIT, timeout=60),
    Proof("top21", "cabac_reset_sync", "reset synchronizer, test-mode inverter", timeout=60),
    Proof("top2", "cabac_packer", "packer, abort marking of engine 2", reset="rst_n", constants={"scan_en": 0}),
    Proof("top2_rules", "cabac_packer", "packer, abort marking of engine 2", reset="rst_n", constants={"scan_en": 0},
          sed="top2", rules="top2_rules"),
    Proof("top7", "cabac_engine", "chroma DC level increment", reset="rst_n", constants={"scan_en": 0},
          parameters=BASE_ENGINE),
    Proof("top7_activation", "cabac_mb_parser", "chroma DC level increment", reset="rst_n",
          parameters={"ENHANCED": 0}, timeout=2400),
    Proof("top22_activation", "cabac_engine", "context memory of base engine 1, write clock", reset="rst_n",
          constants={"scan_en": 0}, parameters={"ENHANCED": 0, "ENGINE_ID": 1}, timeout=600),
    Proof("enh23", "cabac_il_ctrl", "inter-layer controller, row_start reset", reset="rst_n"),
    Proof("enh23_rules", "cabac_il_ctrl", "inter-layer controller, row_start reset", reset="rst_n",
          sed="enh23", rules="enh23_rules", timeout=60),
    Proof("enh23_dispatch", "cabac_dispatch", "dispatch, the rule of enh23_rules", reset="rst_n",
          constants={"scan_en": 0}, timeout=60),
    Proof("enh23_partition", "cabac_enh", "inter-layer controller, row_start reset", reset="rst_n",
          constants={"scan_en": 0, "test_mode": 0}, sed="enh23"),
    Proof("enh22", "cabac_mb_parser", "parser, blocks after mb_qp_delta", reset="rst_n", parameters={"ENHANCED": 1}),
    Proof("enh22_activation", "cabac_mb_parser", "parser, blocks after mb_qp_delta", reset="rst_n",
          parameters={"ENHANCED": 1}, timeout=450),
    Proof("enh17", "cabac_engine", "parser, choice of the next state", reset="rst_n", constants={"scan_en": 0},
          parameters=ENGINE),
    Proof("enh17_activation", "cabac_engine", "parser, choice of the next state", reset="rst_n",
          constants={"scan_en": 0}, parameters=ENGINE, timeout=600),
    Proof("enh17_parser", "cabac_mb_parser", "parser, choice of the next state", reset="rst_n",
          parameters={"ENHANCED": 1}, sed="enh17_activation"),
    Proof("enh26", "cabac_engine", "neighbour unit, cur_col load", reset="rst_n", constants={"scan_en": 0},
          parameters=ENGINE),
    Proof("enh26_activation", "cabac_engine", "neighbour unit, cur_col load", reset="rst_n",
          constants={"scan_en": 0}, parameters=ENGINE),

    # four-engine draw
    Proof("enh_x4_3_activation", "cabac_mb_parser", "parser path 0, macroblock type tree at bin 38", reset="rst_n",
          parameters={"ENHANCED": 1}, timeout=600),
    Proof("enh_x4_97_activation", "cabac_mb_parser", "parser path 0, Exp-Golomb phase 1 match in phases 2 and 3",
          reset="rst_n", parameters={"ENHANCED": 1}, timeout=600),

    # four-engine top
    Proof("top_x4_16", "iwerne_cabac", "record data clamp of pair 1, bit 6", reset="core_rst_n",
          constants={"scan_en": 0}, defines=X4, boxes=TOP_UNITS, timeout=120),
    Proof("top_x4_103_activation", "cabac_neighbor", "neighbour unit, second read of the column two ahead",
          reset="rst_n", timeout=900),
    Proof("top_x4_28_activation", "cabac_mb_parser", "parser path 0, clear of the list 1 flag of partition 0",
          reset="rst_n", parameters={"ENHANCED": 1}, timeout=400),

    # caught by the bench, the check's bad input
    Proof("enh2", "cabac_il_ctrl", "inter-layer controller, enh_data load", reset="rst_n", timeout=60),
]

# Survivors whose proof closes, which make mutant-proofs runs, longest first. The others stay
# runnable by name.
CHECKED = ["top7_activation", "top22_activation", "enh17_activation", "enh_x4_3_activation", "enh_x4_97_activation",
           "enh22_activation", "top_x4_28_activation", "top_x4_16", "top16", "enh23_rules", "enh23_dispatch", "top21"]

# A check of activation watches mutant_active, and a check of a neighbour's rule watches
# rule_broken. Either must stay 0.
WATCHED = r"\b(mutant_active|rule_broken)"

FF_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
            "$dffsr", "$dffsre", "$ff"}
FF_GATES = ("$_DFF", "$_SDFF", "$_ALDFF", "$_FF_")


def run(command, log, cwd, timeout):
    # ABC can hang with a long TMPDIR. A time-out stops the whole process group, so that no
    # engine goes on loading the other proofs.
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True,
                                   env=dict(os.environ, TMPDIR="/tmp"))
        try:
            return process.wait(timeout=max(timeout, 1))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def rtl_files(folder):
    package = folder / "cabac_pkg.sv"
    others = sorted(p for p in folder.glob("*.sv") if p.name != "cabac_pkg.sv")
    return [package] + others


def mutate(proof, work, sed):
    # The rules go into both copies, the mutation into one.
    changed = []
    for side in ("gold", "gate"):
        target = work / side
        if target.exists():
            shutil.rmtree(target)
        target.mkdir(parents=True)
        for source in sorted((ROOT / "rtl").glob("*.sv")) + sorted((ROOT / "rtl/models").glob("*.sv")):
            shutil.copy(source, target / source.name)
        (target / "kit_cells.sv").write_text(CELLS)
        if proof.wrapper:
            (target / "unit_wrapper.sv").write_text(proof.wrapper)
    edits = [(sed, ("gate",))]
    if proof.rules:
        edits.append((ROOT / "tests/cases" / f"mutant_{proof.rules}.sed", ("gold", "gate")))
    for script, sides in edits:
        for side in sides:
            for path in sorted((work / side).glob("*.sv")):
                before = path.read_text()
                after = subprocess.run(["sed", "-f", str(script), str(path)], capture_output=True, text=True,
                                       check=True).stdout
                if after != before:
                    path.write_text(after)
                    if script == sed:
                        changed.append(path.name)
    return changed


def yosys_script(proof, work, activation):
    lines = []
    for side in ("gate",) if activation else ("gold", "gate"):
        files = " ".join(str(p) for p in rtl_files(work / side))
        overrides = " ".join(f"-G {key}={value}" for key, value in proof.parameters.items())
        cut = MACROS + proof.boxes
        boxes = " ".join(f"--blackboxed-module {name}" for name in ["ICGx1_ASAP7_75t_R"] + cut)
        defines = " ".join(f"-D {key}={value}" for key, value in proof.defines.items())
        lines += [
            f"read_slang -j 1 --top {proof.unit} --ignore-assertions --ignore-timing {boxes} {defines} {overrides} "
            f"{files}",
            f"hierarchy -top {proof.unit}",
            "setattr -set keep 1 w:*mutant_active w:*rule_broken w:*proof_assume",
            "proc -norom",
            "flatten",
            "delete t:$print t:$scopeinfo",
            "opt_clean",
            "expose -evert " + " ".join(f"t:{name}" for name in cut),
            "memory -nordff",
            "opt_clean",
        ]
        # Unknown constants, also those that the gate mapping makes of out-of-range shifts,
        # become 0 in both copies alike, so that the copies agree on every don't-care value.
        # Registers get no initial value, as in silicon.
        lines += ["setundef -zero", "dffunmap", "techmap", "opt -fast -nodffe -nosdff", "setundef -zero",
                  "attrmap -remove init"]
        if activation:
            lines += ["select -assert-min 1 w:*mutant_active w:*rule_broken", f"rename {proof.unit} miter"]
        else:
            lines += [f"rename {proof.unit} {side}", f"design -stash {side}"]
    if not activation:
        lines += [
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten -ignore_gold_x gold gate miter",
        ]
    lines += [
        "hierarchy -top miter",
        "opt_clean",
        f"write_json {work}/miter.json",
        f"write_rtlil {work}/miter.il",
    ]
    return "\n".join(lines) + "\n"


def cell_blocks(text):
    return re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", text, re.M | re.S)


def ungate(text):
    # A register behind a clock gate loads only when the gate is open. The proof has one
    # clock, so each such register is given a multiplexer that holds its value instead.
    gates = {}
    for block in cell_blocks(text):
        if block.group(1) == "\\ICGx1_ASAP7_75t_R":
            pins = dict(re.findall(r"connect \\(\S+) (.+)", block.group(3)))
            gates[pins["GCLK"].strip()] = (len(gates), pins["CLK"].strip(), pins["ENA"].strip(), pins["SE"].strip())
    if not gates:
        return text, 0
    wires = []
    cells = []
    for index, clock, enable, test_enable in gates.values():
        wires.append(f"  wire $mp_gate{index}")
        cells += [f"  cell $_OR_ $mp_gate{index}_or", f"    connect \\A {enable}", f"    connect \\B {test_enable}",
                  f"    connect \\Y $mp_gate{index}", "  end"]
    for left, right in re.findall(r"^  connect (\S+) (\S+)$", text, re.M):
        for one, other in ((left, right), (right, left)):
            if one in gates and other not in gates:
                gates[other] = gates[one]

    def rewrite(block):
        if block.group(1) == "\\ICGx1_ASAP7_75t_R":
            return ""
        pins = dict((pin, value.strip()) for pin, value in re.findall(r"connect \\(\S+) (.+)", block.group(3)))
        if pins.get("C") not in gates:
            return block.group(0)
        if block.group(1) != "$_DFF_P_":
            raise RuntimeError(f"{block.group(2)} ({block.group(1)}) is clocked by a clock gate")
        index, clock = gates[pins["C"]][:2]
        name = f"$mp_hold{len(wires)}"
        wires.append(f"  wire {name}")
        cells.extend([f"  cell $_MUX_ {name}_mux", f"    connect \\A {pins['Q']}", f"    connect \\B {pins['D']}",
                      f"    connect \\S $mp_gate{index}", f"    connect \\Y {name}", "  end"])
        return (f"  cell $_DFF_P_ {block.group(2)}\n    connect \\C {clock}\n    connect \\D {name}\n"
                f"    connect \\Q {pins['Q']}\n  end\n")

    held = len(wires)
    text = re.sub(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", rewrite, text, flags=re.M | re.S)
    held = len(wires) - held
    for pin, value in re.findall(r"^    connect \\(\S+) (.+)$", text, re.M):
        if value.strip() in gates:
            raise RuntimeError(f"the gated clock {value.strip()} reaches pin {pin} of a cell that is not a register")
    start = text.index("\n", text.index("module \\miter")) + 1
    end = text.index("\nend", start)
    return text[:start] + "\n".join(wires) + "\n" + text[start:end] + "\n" + "\n".join(cells) + text[end:], held


def bit_name(name, bit):
    return f"\\{name} [{bit}]"


def paired_flops(netlist):
    miter = netlist["modules"]["miter"]
    names = {}
    for name, net in miter["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or names[bit][0].startswith("$")):
                names[bit] = (name, index)
    flops = set()
    for cell in miter["cells"].values():
        if cell["type"] in FF_TYPES or cell["type"].startswith(FF_GATES):
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int) and bit in names:
                    flops.add(names[bit])
    gold = {(n[len("gold."):], i) for n, i in flops if n.startswith("gold.")}
    gate = {(n[len("gate."):], i) for n, i in flops if n.startswith("gate.")}
    return sorted(gold & gate), len(gold), len(gate)


def constrain(proof, work, netlist, activation):
    # Both copies power up in the same state, the reset is held in the first cycle, and the
    # constant ports never move. A check of activation asserts that the mutated expression
    # never takes another value than the original one.
    pairs, gold_count, gate_count = paired_flops(netlist)
    prefix = "" if activation else "in_"
    cells = ["  wire $mp_init", "  wire $mp_not_init",
             "  cell $initstate $mp_initstate", "    connect \\Y $mp_init", "  end",
             "  cell $logic_not $mp_not", "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
             "    parameter \\Y_WIDTH 1", "    connect \\A $mp_init", "    connect \\Y $mp_not_init", "  end"]
    checks = []
    if pairs:
        gold_bits = " ".join(bit_name("gold." + n, i) for n, i in pairs)
        gate_bits = " ".join(bit_name("gate." + n, i) for n, i in pairs)
        checks.append(("pairs", f"{{ {gold_bits} }}", f"{{ {gate_bits} }}", len(pairs), True))
    if proof.reset:
        checks.append(("reset", f"\\{prefix}{proof.reset}", "1'0", 1, True))
    for port, value in proof.constants.items():
        checks.append((f"const_{port}", f"\\{prefix}{port}", f"1'{value}", 1, False))
    rules = [name for name in netlist["modules"]["miter"]["netnames"] if name.endswith("proof_assume")]
    if proof.rules and not rules:
        raise RuntimeError(f"mutant_{proof.rules}.sed adds no proof_assume")
    if rules:
        ones = "{ " + " ".join(f"\\{name}" for name in rules) + " }"
        checks.append(("rules", ones, f"{len(rules)}'" + "1" * len(rules), len(rules), False))
    for label, a, b, width, at_init in checks:
        cells += [f"  wire $mp_{label}_eq", f"  wire $mp_{label}_ok",
                  f"  cell $eq $mp_{label}_cmp", "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {width}",
                  "    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {a}", f"    connect \\B {b}", f"    connect \\Y $mp_{label}_eq", "  end"]
        if at_init:
            cells += [f"  cell $logic_or $mp_{label}_or", "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                      "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                      "    connect \\A $mp_not_init", f"    connect \\B $mp_{label}_eq",
                      f"    connect \\Y $mp_{label}_ok", "  end"]
        else:
            cells += [f"  connect $mp_{label}_ok $mp_{label}_eq"]
        cells += [f"  cell $assume $mp_{label}_assume", f"    connect \\A $mp_{label}_ok",
                  "    connect \\EN 1'1", "  end"]
    # The first cycle shows the power-up state, before the reset has acted, so the property
    # is checked from the second cycle on.
    if activation:
        # every instance of the mutated module
        active = [name for name in netlist["modules"]["miter"]["netnames"] if re.search(WATCHED + "$", name)]
        bad = "{ " + " ".join(f"\\{name}" for name in active) + " }"
    else:
        active = ["trigger"]
        bad = "\\trigger"
    cells += ["  wire $mp_bad", "  wire $mp_good", "  wire $mp_checked",
              "  cell $reduce_or $mp_bad_any", "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {len(active)}",
              "    parameter \\Y_WIDTH 1", f"    connect \\A {bad}", "    connect \\Y $mp_bad", "  end",
              "  cell $logic_not $mp_good_not", "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
              "    parameter \\Y_WIDTH 1", "    connect \\A $mp_bad", "    connect \\Y $mp_good", "  end",
              "  cell $logic_or $mp_checked_or", "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
              "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
              "    connect \\A $mp_init", "    connect \\B $mp_good", "    connect \\Y $mp_checked", "  end",
              "  cell $assert $mp_property", "    connect \\A $mp_checked", "    connect \\EN 1'1", "  end"]
    text, held = ungate((work / "miter.il").read_text())
    start = text.index("module \\miter")
    end = text.index("\nend", start)
    (work / "constrained.il").write_text(text[:end] + "\n" + "\n".join(cells) + text[end:])
    return len(pairs), gold_count, gate_count, held


def sby_job(proof, work, timeout):
    return (f"[options]\nmode prove\ntimeout {timeout}\n\n[engines]\n{proof.engine}\n\n"
            f"[script]\nread_rtlil constrained.il\nprep -top miter\n\n[files]\n{work}/constrained.il\n")


def verdict_of(sby_dir):
    status = sby_dir / "status"
    summary = (sby_dir / "logfile.txt").read_text() if (sby_dir / "logfile.txt").exists() else ""
    result = status.read_text().split()[0] if status.exists() else ""
    if result == "PASS":
        return "proved", summary
    if result == "FAIL":
        return "refuted", summary
    return "undecided", summary


def prove(proof, out, deadline, facts):
    work = out / proof.name
    work.mkdir(parents=True, exist_ok=True)
    sed = ROOT / "tests/cases" / f"mutant_{proof.sed or proof.name}.sed"
    if not sed.exists():
        return "error", f"no mutation file {sed.relative_to(ROOT)}"
    changed = mutate(proof, work, sed)
    if not changed:
        return "error", f"{sed.name} changes no RTL file"
    facts["mutated"] = " ".join(changed)

    activation = any(re.search(WATCHED, (work / "gate" / name).read_text()) for name in changed)
    (work / "miter.ys").write_text(yosys_script(proof, work, activation))
    if run(["yosys", "-q", "-l", str(work / "miter.log"), "-s", str(work / "miter.ys")],
           work / "yosys.out", work, deadline - time.time()) != 0:
        return "error", f"yosys failed, see {work}/miter.log"
    netlist = json.loads((work / "miter.json").read_text())
    pairs, gold_count, gate_count, held = constrain(proof, work, netlist, activation)
    if activation:
        facts["check"] = "activation"
    else:
        facts["flops"] = f"{gold_count} and {gate_count}, {pairs} paired"
    if held:
        facts["gated flops"] = held

    # The solver gets what is left of the time-out, and a short grace to stop its engines.
    (work / "proof.sby").write_text(sby_job(proof, work, max(int(deadline - time.time()), 1)))
    sby_dir = work / "proof"
    run(["sby", "-f", "proof.sby"], work / "sby.out", work, deadline - time.time() + 60)
    verdict, log = verdict_of(sby_dir)
    if verdict == "proved":
        engine_log = "".join(p.read_text() for p in sby_dir.glob("engine_*/logfile.txt"))
        frame = re.findall(r"Proved output \d+ in frame (\d+)", engine_log)
        facts["frame"] = frame[-1] if frame else "?"
    if verdict == "refuted":
        step = re.findall(r"was asserted in frame (\d+)", log)
        traces = sorted(sby_dir.glob("engine_*/trace*.vcd"))
        facts["step"] = step[-1] if step else "?"
        facts["trace"] = str(traces[0].relative_to(ROOT)) if traces else "none"
    if verdict == "undecided" and time.time() >= deadline:
        return verdict, "time-out"
    return verdict, ""


def attempt(proof, out, timeout):
    started = time.time()
    facts = {}
    try:
        verdict, note = prove(proof, out, started + timeout, facts)
    except subprocess.TimeoutExpired:
        verdict, note = "undecided", "time-out"
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        verdict, note = "error", str(error)
    facts["seconds"] = f"{time.time() - started:.0f} of {timeout}"
    return verdict, note, facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", default="build/proofs/mutants")
    parser.add_argument("--timeout", type=int, help="seconds for every chosen proof instead of its own")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    known = {proof.name: proof for proof in PROOFS}
    unknown = [name for name in args.names if name not in known]
    if unknown:
        print(f"FAIL  unknown proof {' '.join(unknown)}")
        return 1
    chosen = [known[name] for name in (args.names or CHECKED)]

    out = ROOT / args.out
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda proof: attempt(proof, out, args.timeout or proof.timeout), chosen))

    failed = 0
    for proof, (verdict, note, facts) in zip(chosen, results):
        details = ", ".join(f"{key} {value}" for key, value in facts.items())
        good = verdict == "proved"
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {proof.name} ({proof.place}): {verdict}"
              + (f"; {note}" if note else "") + (f"; {details}" if details else ""))
    print(f"mutant proofs: {len(chosen)} run, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
