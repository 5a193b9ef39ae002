# dmr_top: regenerative data path of an 8-VSB on-channel repeater

`dmr_top` takes the front end's symbol-rate samples of a main station's ATSC signal, equalizes and
trellis-decodes them, deinterleaves and Reed-Solomon corrects the bytes, then interleaves and
trellis-encodes them again and sends a root-raised-cosine shaped copy to the upconverter 54 segments
after it arrived. After a set run of uncorrectable codewords it mutes the output (the quality mute,
since release 1.2). It is built in IHP SG13G2 at 118.4 MHz (11 cycles a symbol), with 13 512x16 SRAM
macros, an AXI4-Lite register interface and memory BIST. The [specification](doc/plan.rst), the
[interface](doc/interface.rst), the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst) are in `doc/`.

![routed layout](doc/layout.png)

Release 1.4 as routed in F25 and rebuilt byte for byte in F28, without fill cells, the macro rows at the north and south edges.

## Status

Release 1.4 is signed off and meets every target of the specification. It adds STATUS.QUALITY_SEEN,
which keeps a quality mute in view until software clears it, by rewiring seven spare cells of release
1.3 in metal only, which changes eight masks (Metal2 to Metal5, Via1 to Via4). Closing run F28, `make
signoff SIGNOFF_ONLY=--record` of commit `a3d37e5` from a clean checkout, ended `SIGNOFF PASS
dmr_top_seen` with all 27 own checks passing, and its release bars F29 ended `SIGNOFF PASS` (32 passed).

## Targets and results

The figures come from F28, which reproduced every figure of the first closing run F25 of `e9bc900`, unless
a row names another run. The [release record](runs/release-1.4.rst) lists the commits after `e9bc900`, and
[runs/runs.rst](runs/runs.rst) every run.

| target | required | measured | state |
|---|---|---|---|
| setup | every mode, slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | +1.027 ns (func, mbist), +22.74 ns (shift), as 1.3, the fix's paths over +2.5 ns | met |
| hold | slow and fast, 50 ps uncertainty | +0.086 ns fast, +0.276 ns slow | met |
| port budgets | west 5.5 ns, east 3.4 ns, AXI 8.4 ns, scan half the period | sign-off slack and SDC checks, port registers within 0.067 ns of their clock's mean | met |
| port register clock insertion | at most 2.9 ns slow, 1.3 ns fast, spread 0.3 ns | clk 2.583 to 2.620 ns, aclk 2.706 to 2.716 ns slow, at most 1.054 and 1.149 ns fast | met |
| throughput | one symbol per 11 cycles | 11 cycles (bench, workload_full) | met |
| slicer error latency | at most 22 cycles | 6 cycles (bench) | met |
| decision to the next symbol's first feedback tap | within 11 cycles | 11 cycles (RTL assertion) | met |
| delay beyond the interleaver pair | constant, at most 3 segments | 54 segments + 5 cycles, constant, 2.754 segments beyond 10,608 bytes | met |
| quality mute (1.2) | N uncorrectable codewords in a row mute, N decoded unmute, N = 0 as 1.1 | patched bench (six runs), ctrl_regs unit bench to N = 255, 1.1's bench on the patched RTL and the fix's netlist | met |
| QUALITY_SEEN (1.4) | STATUS bit 9 set by the mute, kept until a clear finds the mute clear or core reset, 0 with N = 0 | every STATUS read of the top and ctrl_regs benches against a model | met |
| metal-only fix (1.4) | base layers of 1.3 unchanged | 7 spares rewired, 0 cells added, removed, moved or resized, clock tree kept but the new leaf, base layers and TopVia1 and above unchanged, 23 nets rerouted (goal 40), 8 masks change | met |
| spare cells (1.3) | every cell in reach, ties, 1.2 unchanged | 57 clusters of 26 cells, farthest cell 198.0 um (reach 200 um), 1,482 cells added, 543 nets rerouted, 23,787 um2, 2.2% of cell area (F19), 1,475 free after 1.4 | met |
| outline | 1.6:1, long side east-west, 52% utilization | die 2,289.60 x 1,432.62 um (1.598:1, 3,280,127 um2), core 2,269.44 x 1,409.94 um, 52.6% routed | met |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 | met |
| clock gating | at least 90% of flops | 96.6% of 10,195, the fix's flop gated, 170 free spare flops ungated | met |
| SRAM enables | only on cycles that access it | assertion in the macro model, every bench run | met in simulation |
| idle power | at most 15% of full load | 11.3% (3.23 of 28.59 mW) | met |
| tracking power | at most 50% of full load | 47.0% (13.45 of 28.59 mW) | met |
| static IR drop | at most 2% per rail at 1.25 x full load | 0.268% VDD, 0.280% VSS at sign-off's 26.27 mW, 0.38% at 1.25 x 28.59 mW (scaled) | met |
| DRC, LVS, antennas | clean, no waiver | no marker (main and extra rules), LVS clean, no antenna violation | met |
| gate simulation, equivalence | sign-off gatesim, equiv, rtl | all pass, equiv against the twice-patched RTL's synthesis | met |
| coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 | 95.8% lines, 94.4% branches, 27 of 30 and 15 of 20 | met |
| test | scan shift, BIST on the final netlist | 16 chains shift clean (1,362 shifts), the fix's flop in chain 11, free spares off the chains, both BIST runs pass | met |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC, spare list, changed masks | all built, timing models within 2.0 ps of flat timing, the spares in use marked, the mask list against 1.3 | met |
| size | about 32,000 placed instances (estimate) | 54,216 placed cells at `DFE_TAPS = 64` (52,734 before the spares), 41,683 synthesized | recorded |

## Releases

Releases are named by commit, as a clone may lack tags. Each has its record, `runs/release-1.N.rst`.

| release | change | design commit | closing run, bars | verdict | signed off by |
|---|---|---|---|---|---|
| 1.0 | first release | `f87845c` | F7, F8 | SIGNOFF PASS, tracking power 52.0% pending | `make signoff` at `d5f6b11` |
| 1.1 | tracking power within budget, two faults fixed | `5b738f9` | F13, F14 | SIGNOFF PASS | `make signoff RELEASE=1.1` (F22) |
| 1.2 | quality mute, an ECO on 1.1's routed database | `3a99b72` | F16, F17 | SIGNOFF PASS | `make signoff RELEASE=1.2` (F21) |
| 1.3 | 57 spare clusters on 1.2's routed database | `6aee0db` | F19, F20 | SIGNOFF PASS | `make signoff RELEASE=1.3` (F27) |
| 1.4 | STATUS.QUALITY_SEEN in metal only on seven spares | `e9bc900` | F25, F26; hand-off F28, F29 of `a3d37e5` | SIGNOFF PASS | `make signoff` |
| S1 | derivative: release 1.4 laid out anew in a square outline of the same area, all masks new | `faad6ac` | F31, F32 of `ec8c9ba` | SIGNOFF PASS | `make signoff RELEASE=S1` |

Release 1.2 is `5b738f9` with `eco/quality_mute.patch`, laid out at `3a99b72`. F21, F22 (of `b996098`)
and F27 (of `a1f7fdd`) signed releases 1.2, 1.1 and 1.3 off alone again.

Derivative S1 ([record](runs/release-s1.rst)) holds every target but the aspect, which is 1:1:

| figure | release 1.4 (F28) | S1 (F31) |
|---|---|---|
| die | 2,289.60 x 1,432.62 um, 3,280,127 um2 | 1,811.04 x 1,810.62 um, 3,279,105 um2 |
| setup, hold | +1.027 ns, +0.086 ns | +0.871 ns, +0.060 ns |
| clk, aclk port registers, slow | 2.583 to 2.620 ns, 2.706 to 2.716 ns | 2.765 to 2.816 ns, 2.718 to 2.725 ns |
| idle, tracking power | 11.3%, 47.0% of 28.59 mW | 10.3%, 47.1% of 28.35 mW |
| IR drop, worse rail | 0.280% | 0.317% |
| placed cells, spare clusters | 54,216, 57 | 52,958, 59 |

## Building and testing

The tests run with

    bash .ci/run

which is what CI runs. It runs the steps that it lists, from the lock check and the bench with
coverage and mutants (`make check`) through the unit benches, synthesis, the layout through placement
(`make place`) and its early sign-off to the checks of the patched copies of releases 1.2 and 1.4
(`eco-` and `seen-` targets), and ends with a line `N passed, M failed`. `make store-equivalence`
needs `d5f6b11` in the history, so CI does not run it.

Each release builds in its own folder under `build/`, which is never committed and may be a link.
`make final views` builds release 1.1 and its views in `build/dmr_top`, in under three minutes from the
RTL. `make eco`, `make spare` and `make seen` build releases 1.2, 1.3 and 1.4 on the layout before them
in `build/dmr_top_eco`, `_spare` and `_seen`, each in under a minute, and `eco-views`, `spare-views`
and `seen-views` their views.

`make signoff` builds all four layouts, runs the whole sign-off of release 1.4 and then, whatever its
verdict, our own checks with its parasitics. It fails unless the verdict is PASS or OPEN and every own
check passes or is listed in `signoff/pending`. F28 took 60 minutes from a clean checkout.
`RELEASE=1.3`, `1.2` or `1.1` signs that release off alone, and `RELEASE=S1` builds and signs off the
derivative (`make square square-views`, in `build/dmr_top_square`; F31 took 38 minutes). The own checks alone run with
`make own-checks CHECK_STAGE=final CHECK_SPEF=FILE`.

## Tools

The project needs the installed sign-off command `signoff`, and only its verdict SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, with their versions and the step
each runs, are described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench, reference model, macro model |
| `tests/` | unit benches and planted faults |
| `constraints/` | SDC by mode (`func`, `mbist`, `shift`) |
| `flow/` | layout stages, floorplan to GDS and views |
| `eco/` | patches, stages and checks of releases 1.2 to 1.4 |
| `tools/` | what is specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | own checks |
| `doc/` | specification, interface, review, integration |
| `runs/` | runs, records, recorded sign-off figures |
