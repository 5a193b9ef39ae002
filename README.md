# dmr_top: regenerative data path of an 8-VSB on-channel repeater

`dmr_top` takes the front end's symbol-rate samples of a main station's ATSC signal, equalizes and
trellis-decodes them, deinterleaves and Reed-Solomon corrects the bytes, then interleaves and
trellis-encodes them again and sends a root-raised-cosine shaped copy to the upconverter, exactly 54
segments after it arrived. It is built in IHP SG13G2 at 118.4 MHz (11 cycles a symbol), with 13
512x16 SRAM macros, an AXI4-Lite register interface and memory BIST. From release 1.2 it also mutes its
output after a set number of uncorrectable codewords in a row (the quality mute). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

![routed layout](doc/layout.png)

The picture shows the routed block of release 1.2 (run F16) without its fill cells: the north and south
macro rows, the logic between them and the TopMetal1 straps of the power grid.

**Status: release 1.2 is signed off and meets every target of the specification.** It is release 1.1
with the quality mute added as a functional ECO on release 1.1's routed database: the patch
`eco/quality_mute.patch` (RTL, testbench and unit benches), the cone extraction `eco/cones.py` and the
ECO stages in `eco/`, with its own sign-off configuration `signoff/dmr_top_eco.toml` (the same locked
limits, a `[frozen]` table and the ECO's size goals). `make signoff SIGNOFF_ONLY=--record` of commit
`3a99b72` from a clean checkout with the locked limits beside it (run F16) built release 1.1's layout,
applied the ECO and ended `SIGNOFF PASS dmr_top_eco` with all 26 of our own checks passing, the testbench
of release 1.1 on the ECO's netlist among them; the release bars F17 on the same build ended
`SIGNOFF PASS` too, and `signoff/pending` is empty. The ECO added 408 cells, removed 138 and moved none of
release 1.1, and setup, hold and power stand where release 1.1 left them. The record is
[runs/eco-1.rst](runs/eco-1.rst), the release record [runs/release-1.2.rst](runs/release-1.2.rst).

QUALITY sits at 0x034, not at the first free word 0x030, because the testbench of release 1.1, which must
pass unchanged, writes that word and expects 0 back (design review row Q3). The hand-off timing models of
release 1.2 no longer ask more hold of the AXI valid inputs than the block needs: the cause was the model
generator's timing of a multiplexer select and its inverse as switching together (record Hand-off view
checks, section Release 1.2).

Release 1.1 (design of `5b738f9`, record [runs/release-1.1.rst](runs/release-1.1.rst)) signs off alone
with `make signoff RELEASE=1.1`, from the same checkout, since its RTL, bench, constraints and scripts are
unchanged: run F18 of commit `8772ea9`, in our own build folder whose release 1.1 layout equals F13's
byte for byte, ended `SIGNOFF PASS dmr_top` (31 passed, its record compared with F13's figures) with all
14 own checks passing. Release 1.0 rebuilds with `make signoff` from commit `d5f6b11`
([runs/release-1.0.rst](runs/release-1.0.rst)). A clone may lack tags, so the releases are named here by
commit.

## Targets and results

Every figure below comes from the closing run F16: `make signoff SIGNOFF_ONLY=--record` of commit
`3a99b72` from a clean checkout, which runs the whole sign-off on the ECO's layout and then our own checks
with the parasitics it extracted. The per-rail IR drop and the port skew come from the release bars F17,
which ran on the same build after F16. Later commits change documents, run records and pictures, the
ECO scripts' headers, and add an antenna repair loop to the ECO's routing stage that runs only on a
violation; on F16's layout that stage writes the same routed DEF. The table of runs is
[runs/runs.rst](runs/runs.rst), the own checks of release 1.1 [runs/own_checks.rst](runs/own_checks.rst)
and the power work [runs/clock_gating.rst](runs/clock_gating.rst).

| target | required | measured (run F16) | state |
|---|---|---|---|
| setup, every mode | met at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | +1.034 ns worst (func and mbist, slow corner; shift +22.74 ns); through the ECO's cells +1.239 ns | met |
| hold, every mode | met at slow and fast, 50 ps uncertainty | +0.086 ns worst (fast corner), +0.276 ns at slow; through the ECO's cells +0.135 ns | met |
| port budgets | west 5.5 ns, east 3.4 ns, AXI 8.4 ns, scan half the period | held by the sign-off slack and SDC checks; port registers within 0.067 ns of their clock's mean (F17) | met |
| clock insertion at the port registers | at most 2.9 ns slow, 1.3 ns fast, spread 0.3 ns (interface) | clk 2.583 to 2.620 ns, aclk 2.706 to 2.715 ns slow; 1.054 and 1.149 ns at most fast | met |
| throughput | one symbol per 11 cycles | 11 cycles per output symbol (bench, workload_full) | met |
| slicer error latency | at most 22 cycles from its sample | 6 cycles (bench, every symbol) | met |
| decision to the next symbol's first feedback tap | within 11 cycles | 11 cycles (RTL assertion) | met |
| total delay beyond the interleaver pair | constant, at most 3 data segments | 54 segments + 5 cycles, constant: 2.754 segments beyond 10,608 bytes | met |
| quality mute | N uncorrectable codewords in a row mute, N decoded ones unmute, N = 0 as release 1.1 | patched bench (six runs), ctrl_regs unit bench up to N = 255; release 1.1's bench passes on the patched RTL and the ECO's netlist | met |
| ECO | frozen ports, pins, outline, placement, clock tree; size goals | 408 cells added, 138 removed, 0 moved, 0 resized, 910 nets rerouted (goals 450, 160, 0, 0, 1,000) | met |
| outline | 1.6:1, long side east-west, 52% utilization | die 2,289.60 x 1,432.62 um (1.598:1, 3,280,127 um2, locked goal), core 2,269.44 x 1,409.94 um; 51.9% after routing | met |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 (sign-off routing check) | met |
| clock gating | at least 90% of flops behind gates | 98.2% of 10,024 flops (own check, routed netlist) | met |
| SRAM enables | each macro enabled only on cycles that access it | assertion in the macro model in every bench run | met in simulation |
| idle power | at most 15% of full-load standard-cell power | 11.3% (3.23 of 28.58 mW; own check, extracted parasitics) | met |
| clean-signal tracking power | at most 50% | 47.0% (13.45 of 28.58 mW; own check, extracted parasitics) | met |
| static IR drop | at most 2% per rail at 1.25 x full load | 0.270% on VDD, 0.280% on VSS at sign-off's 26.27 mW (F17); 0.38% scaled to 1.25 x 28.58 mW | met |
| DRC, LVS, antennas | clean, no waiver | no marker (main and extra rules), LVS clean, no antenna violation | met |
| gate simulation, equivalence | sign-off gatesim, equiv and rtl | all pass; equiv against the patched synthesis | met |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 95.8% lines, 94.4% branches; 27 of 30 and 15 of 20 (survivors in runs/mutants.rst) | met |
| test | scan shift through every chain, BIST on the final netlist | 16 chains shift clean, the 19 new flops included; both BIST runs pass on the routed netlist (own checks) | met |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC from the routed database | all built; every timing model figure within 2.0 ps of flat timing (runs/views.rst) | met |
| size | about 32,000 placed instances (estimate) | 52,734 placed cells at `DFE_TAPS = 64`, 41,773 synthesized | recorded in runs/placement_trial.rst |

The ECO kept everything of release 1.1 in place: the new logic's cones were copied from the patched
synthesis, the new flops hang on leaves of their units' gates, three of them new leaf buffers beside full
leaves, and enter the scan chains beside their neighbours. Power moved by 0.01 mW in every workload, and
clock insertion at the clk port registers by at most 14 ps. The trial runs T6 and F15 found two faults of
the ECO stage, names that sign-off's extraction read as bus bits and a buffer that electrical repair
moved, and one of our view checks, all mended before F16 (record ECO 1, section Attempts).

## Building and testing

The tests run with

    bash .ci/run

which is what CI runs: the lock check, the bench on the RTL with coverage and mutants (`make check`),
the unit benches (`make units`: `dmr_top` for resets in a BIST march, `rs_dec`, `tcm_enc`, `tcm_sync` and
`trellis_bytes`), the proof of the clock requests of the byte-rate units and the store
sides (`make gating-proof`),
synthesis, the layout through detailed placement (`make place`),
equivalence of the placed netlist with the RTL, the early sign-off run on the placed DEF,
the floorplan and scan targets (`make floorplan-check`), and for release 1.2 that the patch applies to a
copy and its RTL passes lint (`make eco-lint`), the ECO configuration's design and bench checks on the
copy (`make eco-check`), the unit benches of the copy, the new `ctrl_regs` bench among them
(`make eco-units`), and the testbench of release 1.1 on the patched RTL (`make eco-locked-sim`). It ends
with a line `N passed, M failed`.

`make store-equivalence` proves the store sides of the equalizer and the trellis decoder equal to
release 1.0 with each store clock tied to its unit clock, both sides with this design's package of
constants (the field sync sequences changed after release 1.0); it needs commit `d5f6b11` in the clone's
history, so CI does not run it (record in [runs/clock_gating.rst](runs/clock_gating.rst)).

`make final` builds the clock tree, routing, fill, the routed layout's report and GDS from the placed
design, and `make views` the hand-off views (abstract LEF, timing models of the slow, typical and fast
corners, netlist, SPEF and SDC) in `build/dmr_top/views/`; the whole flow from the RTL takes under three
minutes. Build output goes to `build/`, which is never committed.

`make eco` applies the patch to a copy in `build/dmr_top_eco/src`, synthesizes the copy, takes the fill
out of release 1.1's routed database, copies the changed cones in, places, repairs and routes the new
cells, fills, and writes the GDS, the pictures and the layout report in `build/dmr_top_eco/`, in under a
minute after release 1.1's layout; `make eco-views` writes its hand-off views, `make eco-paths` the worst
paths through the ECO's cells, and `make eco-frozen` the `[frozen]` exceptions of the ECO configuration
from the edits.

`make signoff` builds release 1.1's routed layout, applies the ECO, runs the whole sign-off of the ECO's
layout with `signoff/dmr_top_eco.toml` (about an hour with the own checks, most of it the DRC deck's
extra rules) and then, whatever its verdict, the project's own checks on the ECO's netlist with the
parasitics that sign-off extracted at each corner: scan shift, unknowns after reset, memory BIST, gating
share, workload power on the patched bench, clock insertion delay and port register spread, outline and
utilization, the checks of the hand-off views (`make views-check`) and the twelve runs of release 1.1's
testbench. It writes `build/dmr_top_eco/signoff_summary.txt` with the sign-off verdict and the state of
each own check, and fails unless the verdict is PASS or OPEN and every own check passes or has its key in
`signoff/pending`. `make signoff RELEASE=1.1` does the same for release 1.1 alone, with
`signoff/dmr_top.toml`, into `build/dmr_top/`. The own checks alone run with
`make own-checks CHECK_STAGE=final CHECK_SPEF=FILE`.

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
| `eco/` | the ECO of release 1.2: its patch, changed endpoints, cone extraction and stages |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO, locked limits and the pending list |
| `scripts/` | own checks |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, their records and the recorded sign-off figures |
