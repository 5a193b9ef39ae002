# dmr_top: regenerative data path of an 8-VSB on-channel repeater

`dmr_top` takes the front end's symbol-rate samples of a main station's ATSC signal, equalizes and
trellis-decodes them, deinterleaves and Reed-Solomon corrects the bytes, then interleaves and
trellis-encodes them again and sends a root-raised-cosine shaped copy to the upconverter, exactly 54
segments after it arrived. It is built in IHP SG13G2 at 118.4 MHz (11 cycles a symbol), with 13
512x16 SRAM macros, an AXI4-Lite register interface and memory BIST. From release 1.2 it also mutes its
output after a set number of uncorrectable codewords in a row (the quality mute), from release 1.3
it carries spare cells for fixes in metal only, and release 1.4 adds STATUS.QUALITY_SEEN, which keeps
a quality mute in view until software clears it, as a fix in metal only on those spares. The
specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are in [doc/integration.rst](doc/integration.rst).

![routed layout](doc/layout.png)

The picture shows the routed block of release 1.4 (run F25) without its fill cells: the north and south
macro rows, the logic between them and the TopMetal1 straps of the power grid.

**Status: release 1.4 is signed off and meets every target of the specification.** It is release 1.3
with seven of its spare cells rewired in metal only, so that STATUS bit 9 (QUALITY_SEEN) reads 1 while
the quality mute holds and from then on until a CLEAR_COUNTERS that finds the mute clear (interface,
section Quality mute). The RTL and bench changes are a second patch, `eco/quality_seen.patch`, applied
after release 1.2's to a copy; the fix itself is `eco/seen_edits.tcl`, one pin a line, run on release
1.3's routed database by `eco/metal.tcl` and routed by `eco/metal_route.tcl`, after `eco/seen_nets.py`
has checked the functions of the nets it joins (specification, section Release 1.4 in metal only). No
cell is added, removed, moved or resized, filler cells included, and the wiring of TopVia1 and above is
release 1.3's. The fix is signed off with `signoff/dmr_top_seen.toml`: the same locked limits, the
twice-patched design and bench, and a `[frozen]` table that keeps ports, pins, pin order, outline,
placement, base layers and those layers against release 1.3's DEF. `make signoff SIGNOFF_ONLY=--record`
of commit `e9bc900` from a clean checkout with the locked limits beside it (run F25) rebuilt the layouts
of releases 1.1, 1.2 and 1.3 byte for byte, applied the fix and ended `SIGNOFF PASS dmr_top_seen` with
all 26 of our own checks passing; the release bars F26 on the same build ended `SIGNOFF PASS` too, and
`signoff/pending` is empty. The record is [runs/metal-fix.rst](runs/metal-fix.rst), the release record
[runs/release-1.4.rst](runs/release-1.4.rst).

Release 1.3 adds 57 clusters of spare cells to release 1.2's routed database, with nothing of release
1.2 moved or changed (record [runs/spare-cells.rst](runs/spare-cells.rst), release record
[runs/release-1.3.rst](runs/release-1.3.rst)); `make spare` writes it, and its own closing run F19 of
`6aee0db` ended `SIGNOFF PASS dmr_top_spare`. It signs off alone with `make signoff RELEASE=1.3`: run
F27 of `a1f7fdd` in our own build folder, whose spare layout equals F19's, ended `SIGNOFF PASS
dmr_top_spare` (32 passed, record compared) with all 26 own checks passing.

Release 1.2 adds the quality mute as a functional ECO on release 1.1's routed database (record
[runs/eco-1.rst](runs/eco-1.rst), release record [runs/release-1.2.rst](runs/release-1.2.rst)). QUALITY
sits at 0x034, not at the first free word 0x030, because the testbench of release 1.1, which must pass
unchanged, writes that word and expects 0 back (design review row Q3). Release 1.2 signs off alone with
`make signoff RELEASE=1.2` and release 1.1 with `make signoff RELEASE=1.1`, from the same checkout,
since their sources and layout scripts are unchanged: in our own build folder, whose layouts of releases 1.1
and 1.2 equal F13's and F16's byte for byte, run F21 of commit `b996098` ended `SIGNOFF PASS dmr_top_eco`
(32 passed, record compared) with all 26 own checks passing, and run F22 `SIGNOFF PASS dmr_top` (31
passed) with all 14 passing. Release 1.1's design is that of `5b738f9`
([runs/release-1.1.rst](runs/release-1.1.rst)), release 1.2's layout is built by commit `3a99b72`, and
release 1.0 rebuilds with `make signoff` from commit `d5f6b11` ([runs/release-1.0.rst](runs/release-1.0.rst)).
A clone may lack tags, so the releases are named here by commit.

## Targets and results

Every figure below comes from the closing run F25: `make signoff SIGNOFF_ONLY=--record` of commit
`e9bc900` from a clean checkout, which runs the whole sign-off on the layout of the fix and then our own
checks with the parasitics it extracted. Later commits change documents, run records and pictures, and
the option that names the scenes in the fix stage's path reports (`b4975e1`), after which `make seen`
rebuilt the same routed DEF.
The table of runs is [runs/runs.rst](runs/runs.rst), the own checks [runs/own_checks.rst](runs/own_checks.rst)
and the power work [runs/clock_gating.rst](runs/clock_gating.rst).

| target | required | measured (run F25) | state |
|---|---|---|---|
| setup, every mode | met at slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | +1.027 ns worst (func and mbist, slow corner; shift +22.74 ns), as release 1.3; the fix's own paths keep over 2.5 ns | met |
| hold, every mode | met at slow and fast, 50 ps uncertainty | +0.086 ns worst (fast corner), +0.276 ns at slow | met |
| port budgets | west 5.5 ns, east 3.4 ns, AXI 8.4 ns, scan half the period | held by the sign-off slack and SDC checks; port registers within 0.067 ns of their clock's mean | met |
| clock insertion at the port registers | at most 2.9 ns slow, 1.3 ns fast, spread 0.3 ns (interface) | clk 2.583 to 2.620 ns, aclk 2.706 to 2.716 ns slow; 1.054 and 1.149 ns at most fast | met |
| throughput | one symbol per 11 cycles | 11 cycles per output symbol (bench, workload_full) | met |
| slicer error latency | at most 22 cycles from its sample | 6 cycles (bench, every symbol) | met |
| decision to the next symbol's first feedback tap | within 11 cycles | 11 cycles (RTL assertion) | met |
| total delay beyond the interleaver pair | constant, at most 3 data segments | 54 segments + 5 cycles, constant: 2.754 segments beyond 10,608 bytes | met |
| quality mute (release 1.2) | N uncorrectable codewords in a row mute, N decoded ones unmute, N = 0 as release 1.1 | patched bench (six runs), ctrl_regs unit bench up to N = 255; release 1.1's bench passes on the patched RTL and on the fix's netlist | met |
| QUALITY_SEEN (release 1.4) | STATUS bit 9 sets while the quality mute holds, stays set until CLEAR_COUNTERS (or core reset), reads 0 from reset, stays 0 with N = 0 | every STATUS read of the top bench and of the ctrl_regs unit bench checked against a model, clears on the edges at which the mute sets and clears in the unit bench; release 1.1's bench passes unchanged | met |
| metal-only fix (release 1.4) | base layers of release 1.3 unchanged | 7 spares rewired, 0 cells added, removed, moved or resized, base layers and TopVia1 to TopMetal2 unchanged (sign-off frozen check), 23 nets rerouted (goal 40) | met |
| spare cells | in metal-only reach of every cell, ties, nothing of release 1.2 changed; size goals | 57 clusters of 26 cells, every cell within 198.0 um of a cluster's centre (reach 200 um); 1,482 cells added, 0 removed, 0 moved, 0 resized, 543 nets rerouted (goals 1,482, 0, 0, 0, 684); 23,787 um2, 2.2% of cell area (F19); 1,475 still free after release 1.4 | met |
| outline | 1.6:1, long side east-west, 52% utilization | die 2,289.60 x 1,432.62 um (1.598:1, 3,280,127 um2, locked goal), core 2,269.44 x 1,409.94 um; 52.6% after routing | met |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 (sign-off routing check) | met |
| clock gating | at least 90% of flops behind gates | 96.6% of 10,195 flops, the fix's flop gated and the 170 free spare flops counted ungated (own check, routed netlist) | met |
| SRAM enables | each macro enabled only on cycles that access it | assertion in the macro model in every bench run | met in simulation |
| idle power | at most 15% of full-load standard-cell power | 11.3% (3.23 of 28.59 mW; own check, extracted parasitics) | met |
| clean-signal tracking power | at most 50% | 47.0% (13.45 of 28.59 mW; own check, extracted parasitics) | met |
| static IR drop | at most 2% per rail at 1.25 x full load | 0.268% on VDD, 0.280% on VSS at sign-off's 26.27 mW; 0.38% scaled to 1.25 x 28.59 mW | met |
| DRC, LVS, antennas | clean, no waiver | no marker (main and extra rules), LVS clean, no antenna violation | met |
| gate simulation, equivalence | sign-off gatesim, equiv and rtl | all pass; equiv against the synthesis of the twice-patched RTL, the free spares unconnected | met |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 95.8% lines, 94.4% branches; 27 of 30 and 15 of 20 (survivors in runs/mutants.rst) | met |
| test | scan shift through every chain, BIST on the final netlist | 16 chains shift clean (1,362 shifts), the fix's flop in chain 11 and the 170 free spare flops off the chains with every input tied; both BIST runs pass on the routed netlist (own checks) | met |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC from the routed database, spare list | all built; every timing model figure within 2.0 ps of flat timing; list of the 1,482 spares, the seven in use shown by their connected outputs | met |
| size | about 32,000 placed instances (estimate) | 54,216 placed cells at `DFE_TAPS = 64` (52,734 before the spares), 41,683 synthesized | recorded in runs/placement_trial.rst |

The fix moved nothing of release 1.3: the frozen check found every cell, filler cells included, in its
place, and no wire of TopVia1 or above changed. Its new flop takes a leaf of its own on the counter
gate's tree, 39 ps ahead of its neighbours at the fix stage's estimate, and power is the same to
0.01 mW in every workload (28.59, 13.45 and 3.23 mW, as in F19). A first layout that clocked it from a copy of the counter gate failed our
clock tree check by 0.52 ns and was replaced (design review row M1, record Metal-only fix of release
1.4). Three of our own checks (scan chains, gating share, clock tree) now take a spare in use as any
other cell, each shown failing on a bad copy (record Own checks, section Release 1.4).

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
(`make eco-units`), and the testbench of release 1.1 on the patched RTL (`make eco-locked-sim`), and the
same four steps for the copy with both patches of release 1.4 (`make seen-lint`, `seen-check`,
`seen-units` and `seen-locked-sim`). It ends with a line `N passed, M failed`.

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

`make spare` adds the spare clusters to release 1.2's routed database, routes their tie nets, fills,
and writes the GDS, the layout report, the list of spares (`views/dmr_top_spares.txt`) and the pictures
in `build/dmr_top_spare/`, in under a minute after release 1.2's layout; `make spare-views` writes its
hand-off views.

`make seen` checks the nets that the fix of release 1.4 joins (`eco/seen_nets.py`), rewires the spares
on release 1.3's routed database, routes the changed nets, and writes the GDS, the layout report, the
spare list and the pictures in `build/dmr_top_seen/`, in under a minute after release 1.3's layout, and
with no fill, placement or repair step; `make seen-views` writes its hand-off views.

`make signoff` builds release 1.1's routed layout, applies the ECO, adds the spares, makes the
metal-only fix, runs the whole sign-off of its layout with `signoff/dmr_top_seen.toml` (about 45 minutes with the own checks,
most of it the DRC deck's extra rules) and then, whatever its verdict, the project's own checks on its
netlist with the parasitics that sign-off extracted at each corner: scan shift, unknowns after reset,
memory BIST, gating share, workload power on the patched bench, clock insertion delay and port register
spread, outline and utilization, the checks of the hand-off views (`make views-check`) and the twelve
runs of release 1.1's testbench. It writes `build/dmr_top_seen/signoff_summary.txt` with the sign-off
verdict and the state of each own check, and fails unless the verdict is PASS or OPEN and every own
check passes or has its key in `signoff/pending`. `make signoff RELEASE=1.3` does the same for release
1.3 alone, with `signoff/dmr_top_spare.toml`, into `build/dmr_top_spare/`, `make signoff RELEASE=1.2`
for release 1.2 with `signoff/dmr_top_eco.toml`, into `build/dmr_top_eco/`, and `make signoff RELEASE=1.1`
for release 1.1 with `signoff/dmr_top.toml`, into `build/dmr_top/`. The own checks alone run with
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
| `eco/` | the ECO of release 1.2 (patch, changed endpoints, cone extraction, stages), the spare stage, report and list of release 1.3, and the metal-only fix of release 1.4 (patch, net check, pin edits, stages) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of releases 1.1, 1.2 (ECO), 1.3 (spares) and 1.4 (metal-only fix), locked limits and the pending list |
| `scripts/` | own checks |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, their records and the recorded sign-off figures |
