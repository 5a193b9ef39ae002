# dmr_top: regenerative data path of an 8-VSB on-channel repeater

`dmr_top` takes the front end's symbol-rate samples of a main station's ATSC signal, equalizes and
trellis-decodes them, deinterleaves and Reed-Solomon corrects the bytes, then interleaves and
trellis-encodes them again and sends a root-raised-cosine shaped copy to the upconverter, exactly 54
segments after it arrived. It is built in IHP SG13G2 at 118.4 MHz (11 cycles a symbol), with 13
512x16 SRAM macros, an AXI4-Lite register interface and memory BIST. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).

![routed layout](doc/layout.png)

The picture shows the routed block without its fill cells: the north and south macro rows, the logic
between them and the TopMetal1 straps of the power grid.

**Status: not signed off.** The whole sign-off runs to GDS in every mode and ends `SIGNOFF OPEN`:
every check that fails stands in `signoff/pending` with its figure and cause. Clean-signal tracking
power misses its budget, and the RTL is not frozen yet, so the outline is not fixed either.

## Targets and results

Layout and sign-off figures come from the whole sign-off run F3 (runs/routing.rst) on the layout that the flow
of commit `8e4f946` builds (RTL unchanged since `f52bf6c`); simulation figures from CI on commit `e9d99f3`. The table of runs
is [runs/runs.rst](runs/runs.rst), the own checks are in [runs/own_checks.rst](runs/own_checks.rst).

| target | required | measured | state |
|---|---|---|---|
| setup, every mode | met at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | +0.440 ns worst (func and mbist, slow corner; shift +22.77 ns) | met |
| hold, every mode | met at slow and fast, 50 ps uncertainty | +0.088 ns worst (fast corner), +0.273 ns at slow | met |
| port budgets | west 5.5 ns, east 3.4 ns, AXI 8.4 ns, scan half the period | held by the sign-off SDC checks; port registers within 0.080 ns of their clock's mean | met |
| throughput | one symbol per 11 cycles | 11.0000 cycles per output symbol (bench, workload_full) | met |
| slicer error latency | at most 22 cycles from its sample | 6 cycles (bench, every symbol) | met |
| decision to the next symbol's first feedback tap | within 11 cycles | 11 cycles (RTL assertion) | met |
| total delay beyond the interleaver pair | constant, at most 3 data segments | 54 segments + 5 cycles, constant: 2.754 segments beyond 10,608 bytes | met |
| outline | 1.6:1, long side east-west, 52% utilization | die 2,240.6 x 1,402.4 um (1.598:1); 57.6% after the tree and repairs | missed: not frozen; sized to 52% before the tree |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 (sign-off routing check) | met |
| clock gating | at least 90% of flops behind gates | 96.7%, 84.7% behind two levels (own check, routed netlist) | met |
| SRAM enables | each macro enabled only on cycles that access it | assertion in the macro model in every bench run | met in simulation |
| idle power | at most 15% of full-load standard-cell power | 10.3% (own check, placement parasitics) | met |
| clean-signal tracking power | at most 50% | 63.9% (own check, placement parasitics) | **missed** |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.38% on VDD, 0.39% on VSS at 42.8 mW | met |
| DRC, LVS, antennas | clean, no waiver | no marker (main and extra rules), LVS clean, no antenna violation | met |
| gate simulation, RTL comparison | sign-off gatesim and rtl | gatesim passes in F3 (after the macro model fix `4dc1990`); rtl is open: 131 registers whose inputs come from register arrays it cannot pair | rtl open |
| size | about 32,000 placed instances (estimate) | 53,894 placed cells at `DFE_TAPS = 64` | recorded in runs/placement_trial.rst |

## Building and testing

The tests run with

    bash .ci/run

which is what CI runs: the lock check, the bench on the RTL with coverage and mutants (`make check`),
the unit benches (`make units`), synthesis, the layout through detailed placement (`make place`),
equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and
`scripts/check_floorplan.py` against the floorplan and scan targets. It ends with a line
`N passed, M failed`.

`make final` builds the clock tree, routing, fill and GDS from the placed design in about two
minutes; `make signoff` runs the whole sign-off (about 90 minutes, most of it the DRC deck's extra
rules); `make own-checks CHECK_STAGE=final` runs the project's own checks on the routed netlist.
Build output goes to `build/`, which is never committed.

## Tools

The project needs the installed sign-off command `signoff`; only its verdict SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, with their versions and which
step each runs, are described in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures,
KLayout merges the GDS, and Verilator runs the bench for sign-off and the unit benches.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, reference model, the macro's own simulation model |
| `tests/` | unit benches and planted faults |
| `constraints/` | SDC by mode (`func`, `mbist`, `shift`), for synthesis and for the layout flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and GDS stages |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, their records and the recorded sign-off figures |
