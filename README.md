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

The picture shows the routed block of run F13 (release 1.1) without its fill cells: the north and south
macro rows, the logic between them and the TopMetal1 straps of the power grid.

**Status: release 1.1 is signed off and meets every target of the specification.** `make signoff` of
commit `5b738f9` from a clean checkout with the locked limits beside it (run F13) ends `SIGNOFF PASS`,
and all 14 of our own checks pass, with nothing in `signoff/pending`. Clean-signal tracking power, which
release 1.0 missed at 52.0%, now takes 47.0% of full load against a budget of 50%. The RTL is frozen
at `5b738f9`. For the tracking budget it gained the store domains of the trellis decoder and the
equalizer histories, the held history write data and the RRC's direct accumulation, reviewed on the plan
before the RTL (design review rows H1 to H8 and J1 to J5). Two faults found after the first closing run
F10 changed it again: the field sync's PN511 and PN63 came out in the reverse of the A/53 order (row U1,
found by the new `tcm_sync` unit bench), and a core reset in a BIST march, or random states before the
first reset, could clock an SRAM while A_BIST_EN changed (row U2, found by sign-off's netlist runs in
F12). The release record is [runs/release-1.1.rst](runs/release-1.1.rst).

Release 1.0 (design of `f87845c`, tracking at 52.0%) rebuilds with `make signoff` from commit `d5f6b11`;
its record is [runs/release-1.0.rst](runs/release-1.0.rst). A clone may lack the tag `v1.0`, so both
releases are named here by commit.

## Targets and results

Every figure below comes from the closing run F13: `make signoff SIGNOFF_ONLY=--record` of commit
`5b738f9` from a clean checkout, which runs the whole sign-off and then our own checks with the
parasitics it extracted. The per-rail IR drop and the port skew come from the release bars F14, which
ran on the same build after F13 and reproduced its figures. Later commits change only documents, run
records and the layout picture. The record of the run
is [runs/closing.rst](runs/closing.rst), the table of runs [runs/runs.rst](runs/runs.rst), the own
checks [runs/own_checks.rst](runs/own_checks.rst) and the power work
[runs/clock_gating.rst](runs/clock_gating.rst).

| target | required | measured (run F13) | state |
|---|---|---|---|
| setup, every mode | met at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | +1.034 ns worst (func and mbist, slow corner; shift +22.74 ns) | met |
| hold, every mode | met at slow and fast, 50 ps uncertainty | +0.086 ns worst (fast corner), +0.276 ns at slow | met |
| port budgets | west 5.5 ns, east 3.4 ns, AXI 8.4 ns, scan half the period | held by the sign-off slack and SDC checks; port registers within 0.067 ns of their clock's mean (F14) | met |
| clock insertion at the port registers | at most 2.9 ns slow, 1.3 ns fast, spread 0.3 ns (interface) | clk 2.582 to 2.606 ns, aclk 2.706 to 2.715 ns slow; 1.048 and 1.149 ns at most fast | met |
| throughput | one symbol per 11 cycles | 11 cycles per output symbol (bench, workload_full) | met |
| slicer error latency | at most 22 cycles from its sample | 6 cycles (bench, every symbol) | met |
| decision to the next symbol's first feedback tap | within 11 cycles | 11 cycles (RTL assertion) | met |
| total delay beyond the interleaver pair | constant, at most 3 data segments | 54 segments + 5 cycles, constant: 2.754 segments beyond 10,608 bytes | met |
| outline | 1.6:1, long side east-west, 52% utilization | die 2,289.60 x 1,432.62 um (1.598:1, 3,280,127 um2, locked goal), core 2,269.44 x 1,409.94 um; 51.8% after routing (150 fewer flops than release 1.0, see doc/plan.rst, Sizes and margins) | met |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 (sign-off routing check) | met |
| clock gating | at least 90% of flops behind gates | 98.2%, 87.5% behind two levels (own check, routed netlist) | met |
| SRAM enables | each macro enabled only on cycles that access it | assertion in the macro model in every bench run | met in simulation |
| idle power | at most 15% of full-load standard-cell power | 11.3% (3.23 of 28.57 mW; own check, extracted parasitics) | met |
| clean-signal tracking power | at most 50% | 47.0% (13.44 of 28.57 mW; own check, extracted parasitics) | met |
| static IR drop | at most 2% per rail at 1.25 x full load | 0.271% on VDD, 0.280% on VSS at sign-off's 26.26 mW (F14); 0.38% scaled to 1.25 x 28.57 mW | met |
| DRC, LVS, antennas | clean, no waiver | no marker (main and extra rules), LVS clean, no antenna violation | met |
| gate simulation, RTL comparison | sign-off gatesim and rtl | both pass; 295 of 31,296 compare points of rtl rest on random cycles | met |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 95.8% lines, 94.4% branches; 27 of 30 and 16 of 20 (survivors in runs/mutants.rst) | met |
| test | scan shift through every chain, BIST on the final netlist | 16 chains shift clean, both BIST runs pass on the routed netlist (own checks) | met |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC from the routed database | all built; LEF, timing models and netlist checked against the routed block (runs/views.rst) | met |
| size | about 32,000 placed instances (estimate) | 52,464 placed cells at `DFE_TAPS = 64`, 41,654 synthesized | recorded in runs/placement_trial.rst |

Tracking came down from 60.7% to 52.0% in release 1.0 with gates on the control registers and the
equalizer's update path and with clock requests that follow the byte-rate units' work. For release 1.1
the power breakdown showed store registers of the trellis decoder and the equalizer whose gates and trees
ran in every cycle while they load in a few cycles of each symbol, history flops whose data inputs
toggled in every cycle, and RRC product registers. Their own store gates, held write data and direct
accumulation saved about 3.4 mW in every workload. Setup and hold slack are close to those of release
1.0 (+1.045 and +0.074 ns there). The clock insertion at the port registers grew by 0.15 to 0.19 ns over
the first closing run F10 with this layout's deeper tree, and stays within its limit. The attempts and
their figures are in [runs/clock_gating.rst](runs/clock_gating.rst).

## Building and testing

The tests run with

    bash .ci/run

which is what CI runs: the lock check, the bench on the RTL with coverage and mutants (`make check`),
the unit benches (`make units`: `dmr_top` for resets in a BIST march, `rs_dec`, `tcm_enc`, `tcm_sync` and
`trellis_bytes`), the proof of the clock requests of the byte-rate units and the store
sides (`make gating-proof`),
synthesis, the layout through detailed placement (`make place`),
equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF, and
the floorplan and scan targets (`make floorplan-check`). It ends with a line
`N passed, M failed`.

`make store-equivalence` proves the store sides of the equalizer and the trellis decoder equal to
release 1.0 with each store clock tied to its unit clock, both sides with this design's package of
constants (the field sync sequences changed after release 1.0); it needs commit `d5f6b11` in the clone's
history, so CI does not run it (record in [runs/clock_gating.rst](runs/clock_gating.rst)).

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
