Release 1.5
===========

Release 1.5 mends seven faults of release 1.4 in the RTL and lays the block out anew in release 1.4's
outline, with the spare clusters placed on the new layout. Every mask is new. The RTL holds the quality
mute and STATUS.QUALITY_SEEN as RTL, and the testbench's part of both is ``tests/bench/quality.patch``,
which make applies to a copy of the locked testbench. The layout is built by ``make final views`` and
signed off by ``make signoff``. Its design inputs last changed at ``b4a550a``.

The ECO stages and patches of releases 1.2 to 1.4, their configurations and the square derivative S1
build and sign off at ``1b2e9c1``. S1 keeps release 1.4's RTL and its faults.

What changed
------------

Each mend has a test that failed before it. The locked testbench's model follows ATSC A/53 Part 2 for
the trellis code and takes the field sync's known levels on positions 4 to 703 only, and the locked macro
model judges an access next to a change of A_BIST_EN against the clk period.

==========================================  ==========================================  ==========================================
mend                                        cause                                       test, before the mend
==========================================  ==========================================  ==========================================
trellis code of ATSC A/53 Part 2 in         the encoders stepped s1' = x1 ^ s0,         locked bench: lock_odd failed 10 checks
tcm_coder and trellis_acs (s1' = s0,        s0' = s1, so x1 reached z0 through two      (1,187 slicer errors, 2,078 output
s0' = x1 ^ s1)                              delays, and the decoder followed            samples, one uncorrectable codeword),
                                                                                        workload_track 3
known field sync levels on positions 4 to   the slicer took the mode bits and the       locked bench (the model's reference)
703 only (eq_slice)                         reserved symbols as known levels
coefficient read without a time-out, first  ctrl_regs answered 0 after 15 cycles, and   coef_restart: 22 wrong reads and 1,184
sample after a stretch kept out of the      a read that held the eq gate open let the   changed coefficients in 2,310 reads;
equalizer (ctrl_regs, eq_top, eq_ffe)       restart sample in                           eq_read_bound failed
gap rules of the taps with k mod 11 = 9     lanes 1 and up read an overwritten entry    eq_gap at 64 and 160 taps: DFE 20 to 64
(eq_dfe, eq_dfe_lane, eq_ffe)               in a period without a sample, and FFE 9     (and 75 to 152), FFE 9 and 20 off the
                                            and 20 read a filter operand that a read    rule
                                            overwrote
macro clock gates shut in scan shift        scan_en opened the macro gates while the    scan_macro: "clocked without an access"
(sram_512x16, scan swap)                    macro inputs shifted random data            in the first shift cycle; netlist shift
                                                                                        check: 3,546 such lines
one two-flop synchronizer for mbist_en      mbist's first stage fed two flops and       sign-off's crossing check with the
(sync_bit, mbist, gate_ctrl)                gate_ctrl had a stage of its own            scheme synchroniser
SRAM power-up hold (sync_bit on rst_n,      from a random start the first clk edge      sign-off's netlist runs from seeds 2 and
dmr_top, scan stitch)                       clocked a macro next to the power-up value  3: "access in the cycle after A_BIST_EN
                                            of A_BIST_EN                                changed" at the first edge, 24 runs
==========================================  ==========================================  ==========================================

The configuration judges mbist_en as a synchroniser again, with its true reason, and the coverage
exclusion of the coefficient read's time-out branch is gone with the branch. The power-up hold came from
trial T17, whose netlist runs failed only from random starts at the first clk edge. Trial T18 tried two
holds in a second worktree: rst_n straight into the hold passed the netlist runs (24 of 24) but failed
the crossing check ("rst_n reaches u_deint.g_ram[0].u_ram.u_macro_gate.u_cell.GATE, which is no
flip-flop"), and rst_n through sync_bit failed it on a chain that ended on the new first stage
(``u_macro_ready.meta ... feeds scan_out[8]``) until the stitch kept such flops off chain ends. T19 ran
the crossing, structure, netlist, equivalence, rtl and slack checks on the layout with the hold in our
build folder, and all passed.

The spare stage places a spare cell whose nearby free stretches are all too short in the nearest long
enough stretch within half the reach, since the first layout of the new RTL had no room for a flop of
a coverage cluster beside the south port strip.

Release run
-----------

``make signoff SIGNOFF_ONLY=--record`` of ``b4a550a`` in a clean clone, with the locked limits beside it
(run F33), 62 minutes::

    SIGNOFF OPEN dmr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
    ...
    mutants_copy             pass     SIGNOFF PARTIAL dmr_top (not signed off): 1 passed; ...
    own checks  27 passed, 0 pending, 0 failed
    RESULT PASS

Every check but mutants passed, gatesim from all four starts on both netlists (24 of 24) and DRC with the
kit's main and extra rules. The mutant check stopped at its box file, as ``signoff/pending`` gives, and
the same check on the model copy (``make mutants-copy``, among the own checks) caught 26 of 30 and 15 of
20. The record it wrote is the ``dmr_top`` rows of ``signoff.csv``. The routed DEF has sha256
``490be771...`` and the GDS ``624421a6...``.

=================  ==========================================================================  =======
check              result                                                                      state
=================  ==========================================================================  =======
scan shift         16 chains, 1,334 shifts, 0 mismatches, no macro model line; chain 0 holds   pass
                   the 121 aclk flops, chains 1 to 15 hold 662 or 663 clk flops; the 171
                   spare flops are off the chains
unknowns           25 control outputs known in all 4,000 samples after reset                   pass
memory BIST        mbist and mbist_fail pass on the routed netlist, 10,252 cycles              pass
gating share       96.5% of 10,225 flops behind a gate, the spare flops counted ungated        pass
workload power     idle 10.9%, tracking 48.1% of 28.92 mW                                      pass
clock tree         clk registers 2.336 to 2.571 ns slow (mean 2.481); clk port registers       pass
                   2.469 to 2.536 ns slow, 0.998 to 1.020 ns fast; aclk 2.561 to 2.567 ns
                   and 1.088 to 1.094 ns; SRAM clocks 1.899 to 1.988 ns slow
outline            52.6% utilization, frozen core and die                                      pass
views              LEF, netlist and SPEF against the routed block; every figure of the three   pass
                   timing models within 2.5 ps of flat timing
locked testbench   the twelve runs of the locked testbench on the routed netlist               pass
mutants copy       26 of 30 and 15 of 20, against bars of 26 and 14                            pass
=================  ==========================================================================  =======

Release bars
------------

``signoff run signoff/dmr_top.toml --release`` on the same clone and build after F33 (run F34), 23
minutes::

    PASS  drc          3 of 3 items passed, 788 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 291 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL dmr_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

At a release the pending list holds nothing open, so the mutant check that cannot run fails there. Every
other bar passed, and F34 compared F33's record (22 of 22) and reproduced its figures: setup +0.945 ns,
hold +0.082 ns. Its DRC ran the kit's main rules only, as sign-off does for a release of over 10,000
cells; F33 ran the extra rules too, with no marker. F34 ran in F33's sign-off folder, so F33's report and
parasitics there were replaced by F34's; the own checks of F33 had finished before.

Before and after
----------------

Release 1.4's figures are those of F28. Sign-off's figures come from its report, ours from the own
checks' reports.

========================================  ======================  ======================  ===================================================
figure                                    release 1.4 (F28)       release 1.5 (F33)       cause of the change
========================================  ======================  ======================  ===================================================
die, utilization                          2,289.60 x 1,432.62     as 1.4, 52.6%           the same outline and floorplan
                                          um, 52.6%
synthesized cells                         41,683                  42,036                  the mends, the two synchronizers, and the quality
                                                                                          mute synthesized with the rest rather than added
                                                                                          by ECO
placed standard cells                     54,216                  53,373                  a new layout; 1.4 carried release 1.2's 358 ECO
                                                                                          cells on release 1.1's; not traced further
cell area                                 1,095,355 um2           1,092,991 um2           as the cell count
spare clusters, cells                     57, 1,482               57, 1,482               the same lattice and mix on the new placement
farthest cell from a cluster's centre     198.0 um                186.2 um                the coverage clusters fell nearer the south pins
largest cluster box (width + height)      135.8 um                151.7 um                one cluster beside the south port strip took a
                                                                                          longer stretch for its flop
wire                                      3.063 m                 3.057 m                 a new layout
setup, slow corner (func, mbist)          +1.027 ns               +0.945 ns               a new placement; the mends add logic off the
                                                                                          worst paths; not traced further
setup, shift                              +22.74 ns               +22.95 ns               shift paths are short in both
hold, fast corner                         +0.086 ns               +0.082 ns               SRAM inputs, clocked early in both
hold, slow corner                         +0.276 ns               +0.279 ns               as at the fast corner
clk port registers, slow                  2.583 to 2.620 ns       2.469 to 2.536 ns       a shallower clk tree (register mean 2.481 against
                                                                                          2.640 ns); not traced further
aclk port registers, slow                 2.706 to 2.716 ns       2.561 to 2.567 ns       the tree stage aims aclk at clk's mean
port registers within their mean          0.067 ns                0.035 ns                not traced
gating share                              96.6% of 10,195 flops   96.5% of 10,225 flops   30 more flops, among them the two synchronizers
                                                                                          on the free clock
full-load power (workload, typical)       28.59 mW                28.92 mW                the equalizer's new operand registers load every
                                                                                          symbol; not measured apart
idle, tracking power                      11.3%, 47.0%            10.9%, 48.1%            tracking 13.92 against 13.45 mW; not traced
sign-off power                            26.27 mW                26.44 mW                as full load
static IR drop, worse rail                0.280%                  0.295%                  as the power
IR drop scaled to 1.25 x full load        0.38%                   0.40%                   scaled from sign-off's power, not rerun
scan                                      16 chains, 1,362        16 chains, 1,334        release 1.2's ECO flops are in the RTL now, and
                                          shifts, longest 677     shifts, longest 663     the chains were stitched on the new placement
coverage, lines and branches              95.8%, 94.4%            95.8%, 94.5%            the mended RTL; the time-out branch is gone
mutants caught, all and control           27 of 30, 15 of 20      26 of 30, 15 of 20      on the model copy in 1.5; the new survivor is the
                                                                                          history gate's enable stuck at 1, which the eq_gap
                                                                                          unit bench catches by hand (record Mutant
                                                                                          survivors)
cycles a symbol, latencies                11; 5 and 6 cycles      11; 5 and 6 cycles      unchanged by the mends
DRC, LVS, antennas                        clean                   clean                   -
========================================  ======================  ======================  ===================================================

Open
----

- Sign-off's mutant check cannot run on the locked macro model (``signoff/pending``, reason starting
  ``tool:``). ``make mutants-copy`` runs the same check on a copy of the model whose period is written as
  8.4459 in the bench's 1 ns unit, which leaves the model's function and checks as they are. It stands in
  until the command reads the model, and SIGNOFF PASS waits for that.
- A probe of mbist alone showed an aborted run that is requested again within its drain, with mbist_en
  low for two cycles during the march, raising mbist_done 5 edges after the new request, without a march.
  The interface has the new request's run end at the 10,251st edge. This is not mended in release 1.5.
- The interface and the specification take the first fe_valid after a gap of more than 22 cycles
  without a spacing check. Read in fe_if, the RTL does so for a gap of exactly 22 cycles too. This was
  found by reading and has not been simulated.
- The standard's VSB mode bits and the section of ATSC A/53 Part 2 that gives them were not confirmed,
  since no copy of the standard is at hand. The block sends the bits that the specification lists and
  the receiver does not use the received ones.
- ``make store-equivalence`` compares the store sides with release 1.0, whose trellis code and equalizer
  differ from release 1.5 by design. It was not run for release 1.5. The store sides rest on the gating
  proof and the benches.
- A review of the changed specification and interface after F33 (design review rows V1 to V10) found
  cases that the documents leave open or that may break the macro rules: the cycle after a change of
  bist_active (V1), fe_error_valid during BIST (V2), scan capture (V5), the decoder's decisions (V7),
  late acknowledgements after an AXI reset (V9) and BIST's start and restart (V10). Only the document
  fixes of V3, V4, V6, V8 and V9 (a) are made. The others were not checked against the
  RTL or in simulation, and the probe of V10 above is the only one run.
- What earlier releases left open stays open: scan is checked in shift only, macro power is an estimate,
  QUALITY sits at 0x034, bit 7 of the run count is reached only by the unit bench, and dont_touch on the
  spares lives in the database only.
