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

Release 1.6 as routed in F35, without fill cells, the macro rows at the north and south edges.

## Status

Release 1.6 mends three faults of release 1.5 and is laid out anew in the same outline, with every mask
new: the trellis decoder now restarts every stream after a relock as after the first lock, the macro
clocks stay shut at the edge after A_BIST_EN changes, and every rise of mbist_en starts a whole BIST run
whose mbist_done comes at the documented edge. Each mend has a unit bench that failed before it. Sign-off's
mutant check now runs on the locked macro model, and the bench copy's late checks catch two more
survivors. Closing run F35, `make signoff SIGNOFF_ONLY=--record` of commit `4dd1b86` from a clean checkout,
ended `SIGNOFF PASS dmr_top` with 30 checks passed and all 26 own checks passing, and its release bars
F36 passed too (31 checks, record 22 of 22). Release 1.6 is signed off, and every target of the
specification is met. The VSB mode bits are not yet checked against ATSC A/53 Part 2, whose copy was not
at hand. The release record's section Open lists what else is open, among it three mutant survivors with
no port-level test and the weaknesses of the new unit benches.

After release 1.6 one test was added; the design and its layout did not change. The unit bench
`state_export` (`make units`) drives two dmr_top instances from one clean station through the lock
field's end at the output, 3,426,481 cycles, and checks at the ports the first state load of a start
without preload (STATE_LOADED, the unmute and every uc_sample bit for bit) and the first comparison of a
preloaded start with three wrong streams (ENC_MISMATCH 3). A trellis decoder that never exports its state
fails it, and sign-off's faults check plants that fault (`tests/faults/export_never_armed.patch`). F37,
`signoff run signoff/dmr_top.toml -j 8 --only faults` of commit `b07b984`, passed 5 of 5 faults in 14
minutes, with the new fault and `tcm_load_without_export` both failing `state_export`. The whole sign-off
was not rerun, since nothing that builds the design or its layout changed. What the bench leaves out: it
runs one seed on a clean channel; its memories start with the images of a receiver that ran before lock,
so the unmute is not seen against stale bytes; it ends before a second comparison, so the repair is
reached only by the tcm_enc unit bench; and it runs no lock loss, so no export after a relock.

## Targets and results

The figures come from F35 unless a row names another run. The [release record](runs/release-1.6.rst)
gives the changes, the runs and the open items, and [runs/runs.rst](runs/runs.rst) lists every run.

| target | required | measured | state |
|---|---|---|---|
| setup | every mode, slow 1.08 V 125 C, 5% OCV, 250 ps uncertainty | +1.169 ns (func, mbist), +22.90 ns (shift) | met |
| hold | slow and fast, 50 ps uncertainty | +0.082 ns fast, +0.264 ns slow | met |
| port budgets | west 5.5 ns, east 3.4 ns, AXI 8.4 ns, scan half the period | sign-off slack and SDC checks, port registers within 0.021 ns of their clock's mean | met |
| port register clock insertion | at most 2.9 ns slow, 1.3 ns fast, spread 0.3 ns | clk 2.479 to 2.514 ns, aclk 2.600 to 2.611 ns slow, at most 1.004 and 1.110 ns fast | met |
| throughput | one symbol per 11 cycles | 11 cycles (bench, workload_full) | met |
| slicer error latency | at most 22 cycles | 6 cycles (bench) | met |
| decision to the next symbol's first feedback tap | within 11 cycles | 11 cycles (RTL assertion) | met |
| delay beyond the interleaver pair | constant, at most 3 segments | 54 segments + 5 cycles, constant (bench) | met |
| trellis code | the standard's 12-way interleaved 8-state code | ATSC A/53 Part 2's code in both directions, the locked bench's model | met |
| training | on the field-sync PN511, then decision-directed | known levels on positions 4 to 703 only, the locked bench's model | met |
| quality mute, QUALITY_SEEN | as the interface gives them | the bench with the quality runs, the ctrl_regs unit bench, the locked bench with N = 0 | met |
| spare cells | every cell in reach | 57 clusters of 26 cells (1,482), farthest cell 186.0 um (reach 200 um) | met |
| outline | 1.6:1, long side east-west, 52% utilization | die 2,289.60 x 1,432.62 um (1.598:1, 3,280,127 um2), core 2,269.44 x 1,409.94 um, 52.7% routed | met |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 | met |
| clock gating | at least 90% of flops | 96.5% of 10,229, the 171 spare flops ungated | met |
| SRAM enables | only on cycles that access it | the macro model's assertions in every bench, unit bench and netlist run, scan shift included | met in simulation |
| idle power | at most 15% of full load | 10.9% (3.15 of 28.80 mW) | met |
| tracking power | at most 50% of full load | 48.0% (13.84 of 28.80 mW) | met |
| static IR drop | at most 2% per rail at 1.25 x full load | 0.28% on the worse rail at sign-off's 26.40 mW, 0.38% at 1.25 x 28.80 mW (scaled) | met |
| DRC, LVS, antennas | clean, no waiver | no marker (main and extra rules), LVS clean, no antenna violation | met |
| gate simulation, equivalence | sign-off gatesim, equiv, rtl | all pass, gatesim from every start (24 of 24) | met |
| coverage, mutants | 90% of lines and branches, 26 of 30 and 14 of 20 | 97.3% lines, 96.0% branches; mutants 27 of 30 and 16 of 20 | met |
| test | scan shift, BIST on the final netlist | 16 chains shift clean (1,334 shifts) with no macro clocked, both BIST runs pass | met |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC, spare list | all built, timing models within 2.8 ps of flat timing | met |
| size | about 32,000 placed instances (estimate) | 53,628 placed cells at `DFE_TAPS = 64` (1,482 of them spares), 42,204 synthesized | recorded |

## Releases

Releases are named by commit, as a clone may lack tags. Each has its record, `runs/release-1.N.rst`.
Releases 1.1 to 1.4 and the derivative S1, with the ECO stages and patches of releases 1.2 to 1.4 that
stay in `eco/`, build and sign off at commit `1b2e9c1` (`make eco`, `make spare`, `make seen`, `make
square` and `make signoff RELEASE=...` there). Release 1.5 builds at commit `2523e60` (`make final
views`), with the mutant check's stand-in of its time. Its macro model is no longer the locked one, so `signoff
lock` fails on that tree, as it did there before the model was updated.

| release | change | design commit | closing run, bars | verdict | signed off by |
|---|---|---|---|---|---|
| 1.0 | first release | `f87845c` | F7, F8 | SIGNOFF PASS, tracking power 52.0% pending | `make signoff` at `d5f6b11` |
| 1.1 | tracking power within budget, two faults fixed | `5b738f9` | F13, F14 | SIGNOFF PASS | `make signoff RELEASE=1.1` at `1b2e9c1` |
| 1.2 | quality mute, an ECO on 1.1's routed database | `3a99b72` | F16, F17 | SIGNOFF PASS | `make signoff RELEASE=1.2` at `1b2e9c1` |
| 1.3 | 57 spare clusters on 1.2's routed database | `6aee0db` | F19, F20 | SIGNOFF PASS | `make signoff RELEASE=1.3` at `1b2e9c1` |
| 1.4 | STATUS.QUALITY_SEEN in metal only on seven spares | `e9bc900` | F25, F26; hand-off F28, F29 of `a3d37e5` | SIGNOFF PASS | `make signoff` at `1b2e9c1` |
| S1 | derivative: release 1.4 in a square outline, all masks new; carries release 1.4's faults | `faad6ac` | F31, F32 of `ec8c9ba` | SIGNOFF PASS | `make signoff RELEASE=S1` at `1b2e9c1` |
| 1.5 | seven faults of 1.4 mended, laid out anew with spares, all masks new | `b4a550a` | F33, F34 | SIGNOFF OPEN, mutants pending (tool); bars F34 fail on mutants alone, record 22 of 22 | not signed off |
| 1.6 | three faults of 1.5 mended, laid out anew with spares, all masks new | `7176fda` | F35, F36 | SIGNOFF PASS; bars F36 pass, record 22 of 22 | `make signoff` at `4dd1b86` and later |

Release 1.4 and S1 pass the sign-off of their time, but they carry the faults that releases 1.5 and 1.6
mend, among them a trellis code that is not the standard's, so neither decodes a standard station.
Release 1.5 carries the three faults that release 1.6 mends.

| figure | release 1.5 (F33) | release 1.6 (F35) |
|---|---|---|
| setup, hold | +0.945 ns, +0.082 ns | +1.169 ns, +0.082 ns |
| clk, aclk port registers, slow | 2.469 to 2.536 ns, 2.561 to 2.567 ns | 2.479 to 2.514 ns, 2.600 to 2.611 ns |
| idle, tracking power | 10.9%, 48.1% of 28.92 mW | 10.9%, 48.0% of 28.80 mW |
| IR drop, worse rail | 0.295% | 0.28% |
| placed cells, spare clusters | 53,373, 57 | 53,628, 57 |
| mutants caught, all and control | 26 of 30, 15 of 20 (model copy) | 27 of 30, 16 of 20 |

## Building and testing

The tests run with

    bash .ci/run

which is what CI runs. It runs the steps that it lists, from the lock check and the bench with coverage
and mutants (`make check`), the locked testbench on the RTL (`make sim`) and the unit benches (`make
units`) through synthesis, the layout through placement (`make place`), equivalence of the placed netlist
and its early sign-off, and ends with a line `N passed, M failed`. In a clean clone of `6ee4ee7` with an
empty HOME it ended `10 passed, 0 failed` in 25 minutes, 12 of them in the unit benches.

The build lives under `build/`, which is never committed and may be a link. `make final views` builds the
layout through routing and fill in `build/dmr_top/base`, places the spare clusters on it and routes them
in `build/dmr_top`, and writes the views to `build/dmr_top/views`, in under two minutes from the RTL
(1 min 23 s for release 1.6). `make signoff` builds the layout and its views, runs the whole sign-off and then, whatever its verdict,
our own checks with its parasitics. It fails unless the verdict is PASS or OPEN and every own check
passes or is listed in `signoff/pending`. F35 took 51 minutes from a clean checkout. The own checks alone
run with `make own-checks CHECK_STAGE=final CHECK_SPEF=FILE`.

## Tools

The project needs the installed sign-off command `signoff`, and only its verdict SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, with their versions and the step
each runs, are described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench, reference model, macro model |
| `tests/` | unit benches, the testbench's quality runs as a patch, planted faults |
| `constraints/` | SDC by mode (`func`, `mbist`, `shift`) |
| `flow/` | layout stages, floorplan to GDS and views |
| `eco/` | the spare stages, and the patches, stages and checks of releases 1.2 to 1.4, which run at `1b2e9c1` |
| `tools/` | what is specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | own checks |
| `doc/` | specification, interface, review, integration |
| `runs/` | runs, records, recorded sign-off figures |
