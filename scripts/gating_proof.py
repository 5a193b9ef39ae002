#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

# Each unit, the clock whose registers the proof covers, and the request that must be high for any of
# them to change. Registers on the unit's other clock inputs are left to the unit's other gate.
UNITS = {
    "deint": ("clk", "active"),
    "rs_dec": ("clk", "active"),
    "intlv": ("clk", "active"),
    "tcm_enc": ("clk", "active"),
    "trellis_dec": ("clk_store", "store_active"),
    "eq_top": ("clk_hist", "history_active"),
}
GATE_CELL = "sg13g2_slgcp_1"
MACRO_CELL = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Port lists of the two library cells, which the proof keeps closed.
CELL_STUBS = """
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [15:0] A_DIN, input A_DLY,
  output [15:0] A_DOUT, input [15:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
  input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [15:0] A_BIST_DIN, input [15:0] A_BIST_BM);
endmodule
"""

# The wrappers' read flags sit behind a port that the unit cannot see. Each unit keeps a flag of its own
# with the same next value and reset, and the proof takes the two as equal once it has shown that.
MIRROR = "reading"
MIRRORED = ".read_pending"


# ONE UNIT, INSIDE YOSYS
def prove_unit(unit, files, work):
    from pyosys import libyosys as ys

    design = ys.Design()
    stubs = os.path.join(work, "cells.v")
    with open(stubs, "w") as handle:
        handle.write(CELL_STUBS)
    ys.run_pass("read_verilog -lib %s" % stubs, design)
    # The equalizer is proved at the top level's filter size.
    overrides = ""
    if unit == "eq_top":
        top = [name for name in files if name.endswith("/dmr_top.sv")]
        match = re.search(r"parameter\s+int\s+DFE_TAPS\s*=\s*(\d+)", open(top[0]).read()) if top else None
        if not match:
            raise SystemExit("eq_top: no DFE_TAPS in dmr_top")
        overrides = " -G DFE_TAPS=%s" % match.group(1)
    ys.run_pass("read_slang --ignore-assertions --top %s%s %s" % (unit, overrides, " ".join(files)), design)
    ys.run_pass("hierarchy -check -top %s" % unit, design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("memory_collect", design)
    ys.run_pass("memory_map", design)
    ys.run_pass("dffunmap", design)

    # Registers are kept through the clean-up, which ties every cell to one name per net.
    ys.run_pass("setattr -set keep 1 t:$dff t:$adff t:$aldff", design)
    ys.run_pass("opt_clean", design)
    module = design.top_module()

    def port(name):
        wire = module.wire(ys.IdString("\\" + name))
        if wire is None:
            raise SystemExit("%s: no signal %s" % (unit, name))
        return ys.SigSpec(wire)

    def pin(cell, name):
        return cell.getPort(ys.IdString("\\" + name))

    def key(signal):
        return tuple((bit.wire.name.str(), bit.offset) if bit.is_wire() else str(bit.data) for bit in signal.bits())

    def text(name):
        return name.str()[1:] if name.str().startswith("\\") else name.str()

    def wire_name(signal):
        names = {text(bit.wire.name) for bit in signal.bits() if bit.is_wire()}
        return names.pop() if len(names) == 1 else "/".join(sorted(names))

    clock_name, active_name = UNITS[unit]
    clock = port(clock_name)
    reset = port("rst_n")
    port(active_name)
    other_clocks = {key(port(text(name))) for name in module.ports
                    if text(name).startswith("clk") and text(name) != clock_name}

    # INNER GATES AND MACROS
    cells = list(module.cells_.values())
    gates = [cell for cell in cells if text(cell.type) == GATE_CELL]
    macros = [cell for cell in cells if text(cell.type) == MACRO_CELL]
    gated_clocks = {}
    for gate in gates:
        if key(pin(gate, "CLK")) != key(clock):
            raise SystemExit("%s: gate %s is not on the unit clock" % (unit, text(gate.name)))
        gated_clocks[key(pin(gate, "GCLK"))] = gate
    for macro in macros:
        for clock_pin in ("A_CLK", "A_BIST_CLK"):
            if key(pin(macro, clock_pin)) not in gated_clocks:
                raise SystemExit("%s: %s.%s is not behind an inner gate" % (unit, text(macro.name), clock_pin))

    # REGISTERS
    # Asynchronous reset and load must come from rst_n, which the proof holds high, so the next value is D.
    registers = []
    gated_bits = 0
    other_bits = 0
    for cell in cells:
        kind = cell.type.str()
        if kind not in ("$dff", "$adff", "$aldff"):
            if kind.startswith("$mem") or "ff" in kind or "latch" in kind or kind in ("$sr", "$anyinit"):
                raise SystemExit("%s: %s %s is not handled" % (unit, kind, text(cell.name)))
            continue
        control = {"$adff": "ARST", "$aldff": "ALOAD"}.get(kind)
        reset_value = None
        if control:
            polarity = cell.getParam(ys.IdString("\\%s_POLARITY" % control)).as_bool()
            if key(pin(cell, control)) != key(reset) or polarity:
                raise SystemExit("%s: %s has an asynchronous control other than rst_n" % (unit, text(cell.name)))
            if kind == "$adff":
                reset_value = cell.getParam(ys.IdString("\\ARST_VALUE")).as_string()
            elif pin(cell, "AD").is_fully_const():
                reset_value = pin(cell, "AD").as_const().as_string()
        clock_signal = pin(cell, "CLK")
        width = pin(cell, "Q").size()
        if key(clock_signal) == key(clock):
            registers.append((wire_name(pin(cell, "Q")), cell, reset_value))
        elif key(clock_signal) in gated_clocks:
            gated_bits += width
        elif key(clock_signal) in other_clocks:
            other_bits += width
        else:
            raise SystemExit("%s: register %s has an unknown clock" % (unit, wire_name(pin(cell, "Q"))))

    # PROPERTY
    # Every check is one bit of a flag vector, so that a counterexample names what moved.
    def new_wire(name, signal):
        wire = module.addWire(ys.IdString("\\gating_proof_" + name), signal.size())
        module.connect(ys.SigSpec(wire), signal)
        return "gating_proof_" + name

    labels = []
    flags = ys.SigSpec()
    for name, cell, _ in registers:
        flags.append(module.Ne(ys.IdString("$gating_proof_ne_%d" % len(labels)), pin(cell, "D"), pin(cell, "Q")))
        labels.append("register %s changes" % name)
    for gate in gates:
        flags.append(pin(gate, "GATE"))
        labels.append("inner gate %s opens" % text(gate.name))
    for macro in macros:
        flags.append(pin(macro, "A_MEN"))
        labels.append("macro %s sees A_MEN" % text(macro.name))
        flags.append(pin(macro, "A_BIST_EN"))
        labels.append("macro %s sees A_BIST_EN" % text(macro.name))
    flag_wire = new_wire("flags", flags)
    any_wire = new_wire("any", module.ReduceOr(ys.IdString("$gating_proof_any"), flags))

    mirror = [entry for entry in registers if entry[0] == MIRROR]
    mirrored = [entry for entry in registers if entry[0].endswith(MIRRORED)]
    assumptions = ["-set rst_n 1", "-set %s 0" % active_name]
    if module.wire(ys.IdString("\\test_enable")) is not None:
        assumptions.append("-set test_enable 0")
    step = None
    if mirrored:
        if len(mirror) != 1:
            raise SystemExit("%s: %d wrapper read flags but no register %s" % (unit, len(mirrored), MIRROR))
        resets = {entry[2] for entry in mirror + mirrored}
        if len(resets) != 1 or None in resets:
            raise SystemExit("%s: %s and the wrapper read flags reset differently" % (unit, MIRROR))
        read_q = ys.SigSpec()
        read_d = ys.SigSpec()
        for _, cell, _ in mirrored:
            read_q.append(pin(cell, "Q"))
            read_d.append(pin(cell, "D"))
        mirror_cell = mirror[0][1]
        same_now = module.Eq(ys.IdString("$gating_proof_same_now"), pin(mirror_cell, "Q"),
                             module.ReduceOr(ys.IdString("$gating_proof_read_q"), read_q))
        same_next = module.Eq(ys.IdString("$gating_proof_same_next"), pin(mirror_cell, "D"),
                              module.ReduceOr(ys.IdString("$gating_proof_read_d"), read_d))
        assumptions.append("-set %s 1" % new_wire("same_now", same_now))
        step = new_wire("same_next", same_next)
    module.fixup_ports()

    result = {
        "unit": unit,
        "register_bits": sum(pin(cell, "Q").size() for _, cell, _ in registers),
        "registers": len(registers),
        "gated_bits": gated_bits,
        "other_bits": other_bits,
        "clock": clock_name,
        "active": active_name,
        "gates": len(gates),
        "macros": len(macros),
        "failures": [],
    }

    # The checks read D and Q as taken above. With rst_n held high the asynchronous controls are idle, and
    # the solver needs them in synchronous form. It solves one step from a free state, in which the outputs
    # of the closed library cells are free too.
    ys.run_pass("async2sync", design)

    def sat(name, arguments):
        log = os.path.join(work, name + ".log")
        ys.run_pass("tee -q -o %s sat -seq 1 -ignore_unknown_cells %s" % (log, arguments), design)
        with open(log) as handle:
            output = handle.read()
        if "SAT proof finished - no model found: SUCCESS!" in output:
            return True, output
        if "SAT proof finished - model found: FAIL!" in output or "SAT solving finished - model found" in output:
            return False, output
        if "SAT solving finished - no model found" in output:
            return True, output
        raise SystemExit("%s: no verdict in %s" % (unit, log))

    # The mirror flag follows the wrapper flags in every state, not only under the assumption.
    if step:
        holds, _ = sat("mirror", "-set rst_n 1 -prove %s 1" % step)
        result["mirror"] = "%s = OR of %d wrapper read flags" % (MIRROR, len(mirrored))
        if not holds:
            result["failures"].append("%s does not follow the wrapper read flags" % MIRROR)

    # A contradiction among the assumptions would prove anything, so they must have a model.
    unsatisfiable, _ = sat("assumptions", " ".join(assumptions))
    if unsatisfiable:
        result["failures"].append("the assumptions have no model")

    # While active is low.
    holds, output = sat("hold", "%s -prove %s 0 -show %s" % (" ".join(assumptions), any_wire, flag_wire))
    if not holds:
        match = re.search(r"\\%s\s+\S+\s+\S+\s+([01]+)" % flag_wire, output)
        if not match:
            raise SystemExit("%s: counterexample without flag values" % unit)
        bits = match.group(1)[::-1]
        result["failures"] += [labels[index] for index, bit in enumerate(bits) if bit == "1"]
    result["pass"] = not result["failures"]
    with open(os.path.join(work, "result.json"), "w") as handle:
        json.dump(result, handle, indent=1)


# DRIVER
def main():
    parser = argparse.ArgumentParser(description="Prove that each unit's gated clock needs no edge while "
                                                 "the unit's clock request is low")
    parser.add_argument("--units", nargs="+", default=list(UNITS), choices=UNITS)
    parser.add_argument("--work", default="build/gating_proof")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one unit")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    failed = 0
    for unit in options.units:
        work = os.path.abspath(os.path.join(options.work, unit))
        os.makedirs(work, exist_ok=True)
        result_file = os.path.join(work, "result.json")
        if os.path.exists(result_file):
            os.remove(result_file)
        environment = dict(os.environ, GATING_PROOF_UNIT=unit, GATING_PROOF_WORK=work,
                           GATING_PROOF_FILES=" ".join(os.path.abspath(name) for name in options.files))
        start = time.time()
        try:
            run = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-y",
                                  os.path.abspath(__file__)], env=environment, capture_output=True, text=True,
                                 timeout=options.timeout)
            problem = None if run.returncode == 0 else "yosys exit %d" % run.returncode
        except subprocess.TimeoutExpired:
            problem = "no verdict within %d s" % options.timeout
        seconds = time.time() - start
        result = {}
        if os.path.exists(result_file):
            with open(result_file) as handle:
                result = json.load(handle)
        problem = result.get("error") or problem or (None if result else "no result written")
        if problem and os.path.exists(os.path.join(work, "yosys.log")):
            with open(os.path.join(work, "yosys.log")) as handle:
                problem += "".join("; " + line.strip() for line in handle if line.startswith("ERROR"))
        if problem:
            failed += 1
            print("gating proof %s: FAIL, %s (log in %s)" % (unit, problem, work))
            continue
        print("gating proof %s: %d register bits on %s while %s is low, %d behind %d inner gates, %d macros, "
              "%d on other clocks%s: %s (%.0f s)"
              % (unit, result["register_bits"], result["clock"], result["active"], result["gated_bits"],
                 result["gates"], result["macros"], result["other_bits"],
                 ", " + result["mirror"] if "mirror" in result else "", "PASS" if result["pass"] else "FAIL",
                 seconds))
        for failure in result["failures"]:
            print("  %s" % failure)
        if not result["pass"]:
            failed += 1
    print("gating proof: %d passed, %d failed" % (len(options.units) - failed, failed))
    return 1 if failed else 0


# Yosys runs this file again for each unit, with the unit in the environment.
if "GATING_PROOF_UNIT" in os.environ:
    try:
        prove_unit(os.environ["GATING_PROOF_UNIT"], os.environ["GATING_PROOF_FILES"].split(),
                   os.environ["GATING_PROOF_WORK"])
    except BaseException as error:
        with open(os.path.join(os.environ["GATING_PROOF_WORK"], "result.json"), "w") as handle:
            json.dump({"error": "%s: %s" % (type(error).__name__, error)}, handle)
        raise
elif __name__ == "__main__":
    sys.exit(main())
