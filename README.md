# dmr_top: regenerative data path of an 8-VSB on-channel repeater

`dmr_top` takes the front end's symbol-rate samples of a main station's ATSC signal, equalizes and
trellis-decodes them, deinterleaves and Reed-Solomon corrects the bytes, then interleaves and
trellis-encodes them again and sends a root-raised-cosine shaped copy to the upconverter, exactly 54
segments after it arrived. It is built in IHP SG13G2 at 118.4 MHz (11 cycles a symbol), with 13
512x16 SRAM macros, an AXI4-Lite register interface and memory BIST. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

![routed layout](doc/layout.png)

The picture shows the routed block of run F7 without its fill cells: the north and south macro rows,
the logic between them and the TopMetal1 straps of the power grid.

**Status: sign-off passes; one power budget is missed, so the block is not signed off against every
target.** `make signoff` of commit `f87845c` from a clean checkout (run F7) ends `SIGNOFF PASS`, and our
own checks pass with one exception: clean-signal tracking power, which sign-off does not measure,
takes 52.0% of full load against a budget of 50%. It stands in `signoff/pending` after three recorded
attempts. The RTL is frozen again since `7140f96`; it changed after the first freeze (`015e106`) for
the tracking budget and for the faults that the review of that change found. The release is tagged
`v1.0`; its record is [runs/release-1.0.rst](runs/release-1.0.rst).

## Targets and results

Every figure below comes from the closing run F7: `make signoff SIGNOFF_ONLY=--record` of commit
`f87845c` from a clean checkout, which runs the whole sign-off and then our own checks with the
parasitics it extracted. Later commits change only documents and run records. The record of the run
is [runs/closing.rst](runs/closing.rst), the table of runs [runs/runs.rst](runs/runs.rst), the own
checks [runs/own_checks.rst](runs/own_checks.rst) and the power work
[runs/clock_gating.rst](runs/clock_gating.rst).

| target | required | measured (run F7) | state |
|---|---|---|---|
| setup, every mode | met at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | +1.045 ns worst (func and mbist, slow corner; shift +22.51 ns) | met |
| hold, every mode | met at slow and fast, 50 ps uncertainty | +0.074 ns worst (fast corner), +0.269 ns at slow | met |
| port budgets | west 5.5 ns, east 3.4 ns, AXI 8.4 ns, scan half the period | held by the sign-off slack and SDC checks; port registers within 0.073 ns of their clock's mean | met |
| clock insertion at the port registers | at most 2.9 ns slow, 1.3 ns fast, spread 0.3 ns (interface) | clk 2.552 to 2.643 ns, aclk 2.619 to 2.630 ns slow; 1.044 and 1.111 ns at most fast | met |
| throughput | one symbol per 11 cycles | 11 cycles per output symbol (bench, workload_full) | met |
| slicer error latency | at most 22 cycles from its sample | 6 cycles (bench, every symbol) | met |
| decision to the next symbol's first feedback tap | within 11 cycles | 11 cycles (RTL assertion) | met |
| total delay beyond the interleaver pair | constant, at most 3 data segments | 54 segments + 5 cycles, constant: 2.754 segments beyond 10,608 bytes | met |
| outline | 1.6:1, long side east-west, 52% utilization | die 2,289.60 x 1,432.62 um (1.598:1, 3,280,127 um2, locked goal), core 2,269.44 x 1,409.94 um; 52.1% after routing | met |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 (sign-off routing check) | met |
| clock gating | at least 90% of flops behind gates | 98.2%, 87.6% behind two levels (own check, routed netlist) | met |
| SRAM enables | each macro enabled only on cycles that access it | assertion in the macro model in every bench run | met in simulation |
| idle power | at most 15% of full-load standard-cell power | 10.2% (3.26 of 31.87 mW; own check, extracted parasitics) | met |
| clean-signal tracking power | at most 50% | 52.0% (16.57 of 31.87 mW; own check, extracted parasitics) | **missed** |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.30% on VDD, 0.32% on VSS at 28.9 mW | met |
| DRC, LVS, antennas | clean, no waiver | no marker (main and extra rules), LVS clean, no antenna violation | met |
| gate simulation, RTL comparison | sign-off gatesim and rtl | both pass; 291 of 31,746 compare points of rtl rest on random cycles | met |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 95.8% lines, 94.4% branches; 27 of 30 and 16 of 20 (survivors in runs/mutants.rst) | met |
| test | scan shift through every chain, BIST on the final netlist | 16 chains shift clean, both BIST runs pass on the routed netlist (own checks) | met |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC from the routed database | all built; LEF, timing models and netlist checked against the routed block (runs/views.rst) | met |
| size | about 32,000 placed instances (estimate) | 51,950 placed cells at `DFE_TAPS = 64`, 41,901 synthesized | recorded in runs/placement_trial.rst |

Tracking came down from 60.7% to 52.0% with gates on the control registers and the equalizer's update
path and with level-1 clock enables that follow the byte-rate units' work. It still misses because
the equalizer's filter, the trellis decoder and the RRC run in every cycle in both workloads and, with
the clock trees behind their gates, take about 13 mW of the 16.6 mW of tracking. The attempts and
their figures are in [runs/clock_gating.rst](runs/clock_gating.rst).

## Building and testing

The tests run with

    bash .ci/run

which is what CI runs: the lock check, the bench on the RTL with coverage and mutants (`make check`),
the unit benches (`make units`), the proof of the byte-rate units' clock enables (`make gating-proof`),
synthesis, the layout through detailed placement (`make place`),
equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and
the floorplan and scan targets (`make floorplan-check`). It ends with a line
`N passed, M failed`.

`make final` builds the clock tree, routing, fill, the routed layout's report and GDS from the placed
design, and `make views` the hand-off views (abstract LEF, timing models of the slow, typical and fast
corners, netlist, SPEF and SDC) in `build/dmr_top/views/`; the whole flow from the RTL takes under three
minutes. Build output goes to `build/`, which is never committed.

`make signoff` builds the routed layout, GDS and views, runs the whole sign-off (about an hour with the own checks, most of
it the DRC deck's extra rules) and then, whatever its verdict, the project's own checks on the routed
netlist with the parasitics that sign-off extracted at each corner: scan shift, unknowns after reset,
memory BIST, gating share, workload power, clock insertion delay and port register spread, outline and
utilization, and the checks of the hand-off views (`make views-check`). It writes
`build/dmr_top/signoff_summary.txt` with the sign-off verdict and the state of each own check, and fails
unless the verdict is PASS or OPEN and every own check passes or has its key in `signoff/pending`. The
own checks alone run with `make own-checks CHECK_STAGE=final CHECK_SPEF=FILE`.

## Tools

The project needs the installed sign-off command `signoff`; only its verdict SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, with their versions and which
step each runs, are described in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures and
runs the own power and clock checks, KLayout merges the GDS, and Verilator runs the bench for sign-off
and the unit benches.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, reference model, the macro's own simulation model |
| `tests/` | unit benches and planted faults |
| `constraints/` | SDC by mode (`func`, `mbist`, `shift`), for synthesis and for the layout flow |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and hand-off view stages |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, their records and the recorded sign-off figures |
