Release 1.6
===========

Release 1.6 mends three faults of release 1.5 in the RTL and lays the block out anew in the same outline
and floorplan, with the spare clusters placed on the new layout. Every mask is new. The layout is built
by ``make final views`` and signed off by ``make signoff``. Its design inputs, the RTL and the bench
copy, last changed at ``7176fda``.

The RTL changes touch trellis_dec, mbist and the top's macro hold, spread over the decoder's store side,
the BIST sequencer and every macro clock gate. We did not patch release 1.5's routed database: the whole
layout, spares and views included, builds from the RTL in under two minutes here (1 min 23 s for
``make final views`` after the mends), so a new layout costs less than an ECO and leaves no ECO netlist
to keep equivalent. Release 1.5 builds at ``2523e60``.

What changed
------------

Each mend has a test in our own benches that failed before it. The locked macro model now declares its
period as a variable, so sign-off's mutant check runs on it, and the bench copy gains a patch of late
checks (``tests/bench/late_checks.patch``) that catches two survivors of the earlier releases.

==========================================  ==========================================  ==========================================
mend                                        cause                                       test, before the mend
==========================================  ==========================================  ==========================================
trellis_dec clears stream_tracked and       steps run only while the frame position is  unit bench ``decoder_relock`` at 64, 65,
known_history on the store clock while      known, so a lock loss left every stream     66, 96, 100 and 160 taps: 31 of 3,312
frame lock is low, and asks for that clock  marked as tracked, and after the relock     write-backs after the relock differed
                                            the decoder skipped the precode step and    from the level sent, 24 of them of
                                            went on from the old metrics                symbols sliced without the frame
                                                                                        position, and 214 to 330 slicer errors
                                                                                        off the rules
macro clock gates also held at the edge     the hold covered only the edge at which     unit bench ``bist_traffic``: 4 of 32 BIST
after a change of bist_active (dmr_top)     bist_active changes, so at the end of a     runs taken from traffic met a functional
                                            run taken from traffic a unit's access      access at the edge after A_BIST_EN fell,
                                            reached a macro at the next edge            which the macro model reported
every rise of mbist_en starts a whole run,  a stopped run passed DRAIN and LEAVE, and   unit bench ``bist_restart``: 27 of 77
and a rise counts once a free-running flop  LEAVE took a request back within the drain  cases failed; low for 1 to 5 cycles,
has it too (mbist, dmr_top)                 for the end of the stopped run; a request   mbist_done 4 to 8 edges after the new
                                            that met the mbist gate still open reached  rise with 0 to 3 BIST accesses; low for
                                            the sequencer one edge early                6 to 8, at the 10,250th edge
==========================================  ==========================================  ==========================================

The decoder's other state was traced for the same fault. The metrics restart with ``fresh``. Survivors
of before the loss reach only the decisions of steps before the relock, which are neither written back
nor released as bytes, as after the first lock. ``gap_history`` is rewritten before ``feedback_ok`` can
use it, and the reorder buffer and the export flag already clear on a lock loss. An access lost to the
new macro hold goes to a memory whose contents are stale after BIST.

Layout runs
-----------

Trial T20 was ``make signoff`` of ``9b1a085`` in our own build folder, the mended RTL laid out anew with
the spare clusters (46 minutes). It ended ``SIGNOFF FAIL`` with 29 checks passed: mutants caught 25 of 30
over all modules, one short of the bar, and record compared the new figures with release 1.5's rows
(setup slack 1.1687 against 0.94529). Every own check passed (26 of 26), gatesim from all four starts on
both netlists among sign-off's checks. The late checks of the bench copy then answered two survivors
(record Mutant survivors, section Release 1.6), and no RTL or layout input changed after T20.

Closing run
-----------

``make signoff SIGNOFF_ONLY=--record`` of ``4dd1b86`` in a clean clone, with the locked limits beside it
(run F35), 51 minutes::

    PASS  gatesim      24 of 24 items passed, 1378 s
    PASS  mutants      2 of 2 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 2027 s
    PASS  faults       4 of 4 items passed, 552 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmr_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    ...
    own checks  26 passed, 0 pending, 0 failed
    RESULT PASS

The layout is that of T20 (the same setup slack, cells and area), since the layout's inputs did not
change. The routed DEF has sha256 ``b2386b7e...`` and the GDS ``652ea7fc...``.

=================  ==========================================================================  =======
check              result                                                                      state
=================  ==========================================================================  =======
sign-off           SIGNOFF PASS, 30 checks passed; mutants 27 of 30 and 16 of 20 (bars 26       pass
                   and 14), coverage 97.3% of lines and 96.0% of branches
scan shift         16 chains, 1,334 shifts, 0 mismatches, no macro model line; chain 0 holds   pass
                   the 121 aclk flops, chains 1 to 15 hold 662 or 663 clk flops
unknowns           25 control outputs known in all 4,000 samples after reset                   pass
memory BIST        mbist and mbist_fail pass on the routed netlist                             pass
gating share       96.5% of 10,229 flops behind a gate, the spare flops counted ungated        pass
workload power     idle 10.9%, tracking 48.0% of 28.80 mW                                      pass
clock tree         clk registers 2.374 to 2.572 ns slow (mean 2.505); clk port registers       pass
                   2.479 to 2.514 ns slow, 0.985 to 1.004 ns fast; aclk 2.600 to 2.611 ns
                   and 1.104 to 1.110 ns; SRAM clocks 1.926 to 2.041 ns slow
outline            52.7% utilization, frozen core and die                                      pass
views              LEF, netlist and SPEF against the routed block; every figure of the three   pass
                   timing models within 2.8 ps of flat timing
locked testbench   the twelve runs of the locked testbench on the routed netlist               pass
=================  ==========================================================================  =======

Release bars
------------

``signoff run signoff/dmr_top.toml -j 8 --release --out build/signoff/dmr_top.release`` on the same
clone and build after F35 (run F36), in a sign-off folder of its own, 29 minutes::

    PASS  gatesim      24 of 24 items passed, 1100 s
    PASS  mutants      2 of 2 items passed, 1204 s
    PASS  faults       4 of 4 items passed, 530 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmr_top: 31 passed; not applicable: frozen, rebuilt, levels

Every release bar passed, and F36 compared F35's record (22 of 22). Its DRC ran the kit's main rules
only, as sign-off does for a release of over 10,000 cells; F35 ran the extra rules too, with no marker.
Neither run checked density or the inside of the SRAM macros, which sign-off reads as the kit's black
boxes. The mutant check caught the same survivors in both runs (6, 9 and 31 over all modules).

Before and after
----------------

Release 1.5's figures are those of F33, release 1.6's those of F35. Sign-off's figures come from its
report, ours from the own checks' reports.

========================================  ======================  ======================  ===================================================
figure                                    release 1.5 (F33)       release 1.6 (F35)       cause of the change
========================================  ======================  ======================  ===================================================
die, utilization                          2,289.60 x 1,432.62     as 1.5, 52.7%           the same outline and floorplan
                                          um, 52.6%
synthesized cells                         42,036                  42,204                  the mends: four flops, the decoder's clear and
                                                                                          the sequencer's restart; not traced further
placed standard cells                     53,373                  53,628                  a new layout; not traced further
cell area                                 1,092,991 um2           1,096,504 um2           as the cell count
spare clusters, cells                     57, 1,482               57, 1,482               the same lattice and mix on the new placement
farthest cell from a cluster's centre     186.2 um                186.0 um                -
wire                                      3.057 m                 3.065 m                 a new layout
setup, slow corner (func, mbist)          +0.945 ns               +1.169 ns               a new placement; the mends add logic off the
                                                                                          worst paths; not traced further
setup, shift                              +22.95 ns               +22.90 ns               shift paths are short in both
hold, fast corner                         +0.082 ns               +0.082 ns               SRAM inputs, clocked early in both
hold, slow corner                         +0.279 ns               +0.264 ns               as at the fast corner
clk port registers, slow                  2.469 to 2.536 ns       2.479 to 2.514 ns       a new tree
aclk port registers, slow                 2.561 to 2.567 ns       2.600 to 2.611 ns       the tree stage aims aclk at clk's mean, now 2.505
port registers within their mean          0.035 ns                0.021 ns                not traced
gating share                              96.5% of 10,225 flops   96.5% of 10,229 flops   the mends' four flops; two run on the free clock
full-load power (workload, typical)       28.92 mW                28.80 mW                not traced
idle, tracking power                      10.9%, 48.1%            10.9%, 48.0%            not traced
sign-off power                            26.44 mW                26.40 mW                as full load
static IR drop, worse rail                0.295%                  0.28%                   as the power
IR drop scaled to 1.25 x full load        0.40%                   0.38%                   scaled from sign-off's power, not rerun
scan                                      16 chains, 1,334        16 chains, 1,334        the chains were stitched on the new placement
                                          shifts                  shifts
coverage, lines and branches              95.8%, 94.5%            97.3%, 96.0%            the longer gate_edges run of the late checks
mutants caught, all and control           26 of 30, 15 of 20 on   27 of 30, 16 of 20,     sign-off's own check on the locked model; the late
                                          the model copy          sign-off's check        checks catch 7 and 22
cycles a symbol, latencies                11; 5 and 6 cycles      11; 5 and 6 cycles      unchanged by the mends
DRC, LVS, antennas                        clean                   clean                   -
========================================  ======================  ======================  ===================================================

Open
----

- The unit bench ``bist_traffic`` met the end-of-BIST fault in 4 of its 32 runs before the mend, so a
  partial mend could pass it. ``bist_restart`` resets between its cases and covers neither a new request
  right after a finished run nor a late fall that lets the run finish. ``decoder_relock`` runs one
  scenario, on a clean channel, and ends before the relock field's end.
- With mbist_en low for 1 to 3 cycles, the stopped run still makes up to 3 BIST accesses after the new
  rise is first sampled, just ahead of the new march. The documents do not state this, and the bench
  allows it.
- Survivors 6, 9 and 31 of the mutant check have no port-level test that we see (record Mutant
  survivors). 9 is new: with the mends a run starts at the same edge whether the mbist gate was open or
  shut, so a gate forced open shows at no port that we traced.
- The VSB mode bits have not been checked against ATSC A/53 Part 2, since no copy of the standard was
  at hand. The specification says so.
- The interface and the specification take the first fe_valid after a gap of more than 22 cycles
  without a spacing check. Read in fe_if, the RTL does so for a gap of exactly 22 cycles too. This was
  found by reading and has not been simulated.
- ``make store-equivalence`` compares the store sides with release 1.0, whose trellis code and equalizer
  differ by design. It was not run for release 1.5 or 1.6.
- Design review rows V2 (fe_error_valid during BIST), V5 (scan capture), V7 (the decoder's decisions)
  and V9 (b, c) stay open, and so does the first case of V10 (mbist_en high through reset).
- What earlier releases left open stays open: scan is checked in shift only, macro power is an estimate,
  QUALITY sits at 0x034, bit 7 of the run count is reached only by the unit bench, and dont_touch on the
  spares lives in the database only.
