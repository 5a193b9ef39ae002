#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

# Each unit with a store side: its store clock and the store clock request.
UNITS = {
    "eq_top": ("clk_hist", "history_active"),
    "trellis_dec": ("clk_store", "store_active"),
}

SCRIPT = """
read_slang --ignore-assertions --top {unit}{overrides} {reference}
hierarchy -top {unit}
proc
flatten
memory_collect
memory_map
opt_clean
rename {unit} gold
design -stash gold
read_slang --ignore-assertions --top {unit}{overrides} {revised}
hierarchy -top {unit}
proc
flatten
memory_collect
memory_map
opt_clean
rename {unit} gate
delete -port gate/{clock} gate/{active}
cd gate
connect -set {clock} clk
cd ..
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status
"""


def main():
    parser = argparse.ArgumentParser(description="Prove each store-side unit equal to its version at a reference "
                                                 "commit, with the store clock tied to the unit clock")
    parser.add_argument("--reference", required=True, help="commit of the design before the store sides")
    parser.add_argument("--work", default="build/store_equivalence")
    parser.add_argument("--units", nargs="+", default=list(UNITS), choices=list(UNITS))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--revised", default=".", help="folder that holds the revised files (a copy, for a test)")
    parser.add_argument("--shared", action="append", default=[],
                        help="files that both sides take from the revised design (the package of constants)")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    work = os.path.abspath(options.work)
    reference_dir = os.path.join(work, "reference")
    os.makedirs(reference_dir, exist_ok=True)
    reference = []
    for name in options.files:
        if name in options.shared:
            reference.append(os.path.abspath(os.path.join(options.revised, name)))
            continue
        show = subprocess.run(["git", "show", "%s:%s" % (options.reference, name)], capture_output=True, text=True)
        if show.returncode != 0:
            print("store equivalence: FAIL, %s not at %s" % (name, options.reference))
            return 1
        path = os.path.join(reference_dir, os.path.basename(name))
        with open(path, "w") as handle:
            handle.write(show.stdout)
        reference.append(path)
    revised = [os.path.abspath(os.path.join(options.revised, name)) for name in options.files]

    # The equalizer is compared at the top level's filter size.
    top = [name for name in revised if name.endswith("/dmr_top.sv")]
    match = re.search(r"parameter\s+int\s+DFE_TAPS\s*=\s*(\d+)", open(top[0]).read()) if top else None
    if not match:
        print("store equivalence: FAIL, no DFE_TAPS in dmr_top")
        return 1

    failed = 0
    for unit in options.units:
        clock, active = UNITS[unit]
        overrides = " -G DFE_TAPS=%s" % match.group(1) if unit == "eq_top" else ""
        script = os.path.join(work, unit + ".ys")
        log = os.path.join(work, unit + ".log")
        with open(script, "w") as handle:
            handle.write(SCRIPT.format(unit=unit, overrides=overrides, reference=" ".join(reference),
                                       revised=" ".join(revised), clock=clock, active=active))
        try:
            run = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True,
                                 timeout=options.timeout)
            problem = None if run.returncode == 0 else "yosys exit %d" % run.returncode
        except subprocess.TimeoutExpired:
            problem = "no verdict within %d s" % options.timeout
        text = open(log).read() if os.path.exists(log) else ""
        found = re.search(r"Found (\d+) \$equiv cells", text)
        counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
        if not problem and not (found and counts):
            problem = "no equivalence status in %s" % log
        if problem:
            failed += 1
            print("store equivalence %s: FAIL, %s" % (unit, problem))
            continue
        proven, unproven = int(counts.group(1)), int(counts.group(2))
        verdict = "PASS" if unproven == 0 and proven == int(found.group(1)) and proven > 0 else "FAIL"
        if verdict == "FAIL":
            failed += 1
            unproven_lines = [line.strip() for line in text.splitlines() if "Unproven $equiv" in line]
            for line in unproven_lines[:10]:
                print("  " + line)
            if len(unproven_lines) > 10:
                print("  and %d more" % (len(unproven_lines) - 10))
        print("store equivalence %s: %d of %d compare points proven against %s with %s tied to clk: %s"
              % (unit, proven, int(found.group(1)), options.reference, clock, verdict))
    print("store equivalence: %d passed, %d failed" % (len(options.units) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
