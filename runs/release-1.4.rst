Release 1.4
===========

Release 1.4 adds STATUS.QUALITY_SEEN to ``dmr_top`` (dmr_top interface, section Quality mute): bit 9
reads 1 while the quality mute holds and from then on until a CLEAR_COUNTERS that finds the mute clear,
or a core reset. It is made in metal only on the spare cells of release 1.3: seven spares of cluster 52
are rewired, and every cell of release 1.3, filler cells included, stays as and where it was (dmr_top
specification, section Release 1.4 in metal only; record Metal-only fix of release 1.4). The layout is
built by ``make seen`` and signed off by ``make signoff`` from commit ``e9bc900``. The commits after it
change documents, run records and pictures, and two of them change more:

- ``b4975e1`` changes the option that names the scenes in the fix stage's path reports, after which
  ``make seen`` rebuilt the same routed DEF (sha256 ``f08c3e54...``).
- ``0e35a7a`` adds the clock tree to what the frozen check of ``signoff/dmr_top_seen.toml`` keeps, with
  spare_52_clkbuf0 and spare_52_sff0 as its exceptions. F25 and F26 ran before this change.

Release 1.3 signs off alone with ``make signoff RELEASE=1.3``: run F27 of ``a1f7fdd`` in our own build
folder, whose spare layout equals F19's, ended SIGNOFF PASS dmr_top_spare (32 passed, record compared)
with all 26 own checks passing, on the own checks as changed for spares in use. Releases 1.2 and 1.1 sign
off alone with ``RELEASE=1.2`` and ``RELEASE=1.1`` (runs F21 and F22 of ``b996098``, not rerun for this
release).

What changed
------------

============================================  ========================================================
change                                        reason
============================================  ========================================================
quality_held, a flop on the counter gate,     a mute that set and cleared between two polls of STATUS
and STATUS bit 9 as held or mute              stays in view until software clears it
seven spares of cluster 52 rewired, two pins  the fix must leave every base layer of release 1.3 as
of release 1.3's cells moved                  it is
the new flop on a buf_4 leaf of its own, one  a copy of the counter gate clocked it 0.52 ns early,
level above the counter gate's leaves         beyond the clock tree check's 0.3 ns
a check of the joined nets' functions ahead   the nets of a routed netlist have no RTL names, and the
of the edits                                  first choice of nets was wrong
benches check bit 9 at every STATUS read,     the first patch added only the bit's number (review row
and a fault of the clear rule                 M2)
own checks take a spare in use as any cell    the fix's flop is on the tree and a chain by design
============================================  ========================================================

The first layout of the fix was reviewed by a reviewer who had no part in it, with the requirements, the
changed specification, the edits and release 1.3's netlist (design review rows M1 to M6), while the
benches were being written from the specification alone. The review moved the new flop's clock to a leaf
buffer, asked for the checks of bit 9 and of the load condition, and corrected the text.

Release run
-----------

``make signoff SIGNOFF_ONLY=--record`` of ``e9bc900`` in a clean clone, with the locked limits beside it
(run F25), after F24 of ``faaaf48`` on the same clone had found the synthesized netlist of the copy
missing from the run's prerequisites, 49 minutes::

    SIGNOFF PASS dmr_top_seen: 31 passed; not applicable: rebuilt, levels, record
    ...
    own checks  26 passed, 0 pending, 0 failed
    RESULT PASS

The clone rebuilt the routed DEFs of releases 1.1, 1.2 and 1.3 byte for byte as F13, F16 and F19 had
(sha256 ``f660111f...``, ``3d3e8136...``, ``bd445898...``), and the fix's (``f08c3e54...``) as in our
own build folder. The lock was compared, and ``signoff/pending`` is empty. Sign-off's gatesim, equiv and
rtl checks passed, equiv against the synthesis of the twice-patched RTL with the free spares unconnected.

=================  ==========================================================================  =======
check              result                                                                      state
=================  ==========================================================================  =======
scan shift         16 chains, 1,362 shifts, 0 mismatches; the fix's flop in chain 11 (677      pass
                   flops); 170 free spare flops off the chains, every input tied low
unknowns           25 control outputs known in all 4,000 samples after reset                   pass
memory BIST        mbist and mbist_fail pass on the routed netlist, 10,252 cycles              pass
gating share       96.6% of 10,195 flops behind a gate, the fix's flop gated, the free spare   pass
                   flops counted ungated
workload power     idle 11.3%, tracking 47.0% of 28.59 mW                                      pass
clock tree         clk registers 2.538 to 2.790 ns slow (mean 2.640); clk port registers       pass
                   2.583 to 2.620 ns slow, 1.037 to 1.054 ns fast; aclk 2.706 to 2.716 ns and
                   1.143 to 1.149 ns; 170 spare flops off the tree
outline            52.6% utilization, frozen core and die                                      pass
views              LEF, netlist and SPEF against the routed block; every figure of the three   pass
                   timing models within 2.0 ps of flat timing
locked testbench   the twelve runs of release 1.1's testbench on the fix's netlist             pass
=================  ==========================================================================  =======

Release bars
------------

``signoff run signoff/dmr_top_seen.toml --release`` on the same clone and build after F25 (run F26), 23
minutes::

    PASS  frozen       10 of 10 items passed, 202 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmr_top_seen: 32 passed; not applicable: rebuilt, levels

F26 reproduced F25's figures: setup +1.027 ns, hold +0.086 ns, 0 cells added, removed, moved or resized,
23 nets rerouted (goals 0, 0, 0, 0 and at most 40), the base layers and TopVia1 to TopMetal2 as in release
1.3. Static IR drop was 0.268% on VDD (3.22 mV) and 0.280% on VSS (3.36 mV) at sign-off's 26.27 mW;
scaled to 1.25 x 28.59 = 35.74 mW it is 0.38% on the worse rail, which we scaled and did not rerun. Every
port register lies within 0.067 ns of its clock's mean. Coverage was 95.8% of lines and 94.4% of
branches, and the bench caught 27 of 30 and 15 of 20 mutants, the survivors those of release 1.2 (record
Mutant survivors). The fault of the clear rule failed the unit benches as it must (faults, 4 of 4).

Hand-off
--------

Release 1.4's hand-off was completed at ``a3d37e5`` without a change to its layout: the list of masks that
change, the clock tree among the frozen items, the fix's picture with its wiring and a short README. The
RTL, bench, constraints, flow and the fix's stages are those of ``c7f02fe``.

``make signoff SIGNOFF_ONLY=--record`` of ``a3d37e5`` in a clean clone, with the locked limits beside it
(run F28), 60 minutes::

    SIGNOFF PASS dmr_top_seen: 31 passed; not applicable: rebuilt, levels, record
    ...
    masks                    pass     masks: 8 change (Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5), ...
    own checks  27 passed, 0 pending, 0 failed
    RESULT PASS

The clone rebuilt the routed DEFs of releases 1.1 to 1.4 byte for byte (sha256 ``f660111f...``,
``3d3e8136...``, ``bd445898...``, ``f08c3e54...``, those of F13, F16, F19 and F25), and the record it
wrote equals F25's row for row. The frozen check kept the clock tree with its two exceptions (12 of 12
items). The changed-mask list, written by ``make seen-views`` and checked again among the own checks,
reads::

    layer                    gds  polygons     area_um2  texts  class
    Metal2.drawing          10/0       100      67.4220      0  wiring
    Via1.drawing            19/0        34       0.8908      0  wiring
    Via2.drawing            29/0       104       3.6233      0  wiring
    Metal3.drawing          30/0        59      94.4910      0  wiring
    Via3.drawing            49/0        30       1.0830      0  wiring
    Metal4.drawing          50/0        27     180.7493      0  wiring
    Via4.drawing            66/0        27       0.9747      0  wiring
    Metal5.drawing          67/0        11      76.0940      0  wiring
    placed cells: 179404 in start, 179404 in final, 0 only in start, 0 only in final
    masks that change: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5

The other 25 layers of the two GDS files, every base layer and TopVia1 and above among them, show no
difference. The release bars on the same clone and build (run F29, 24 minutes) ended ``SIGNOFF PASS
dmr_top_seen: 32 passed`` with the record compared (22 of 22), the goals met (9 of 9) and every figure of
F25: setup +1.027 ns, hold +0.086 ns, IR 0.280% on the worse rail, port skew 0.067 ns, 0 cells added,
removed, moved or resized and 23 nets rerouted.

Open
----

- QUALITY_SEEN at the exact edge at which the mute clears, with a clear at that edge, is reached by the
  ctrl_regs unit bench only; the top bench knows that edge to a window (record Metal-only fix of release
  1.4).
- The mute's new wire, 315 um as routed, is beyond the spare reach. It was timed before the fix was made,
  and the mute's paths keep +3.26 ns at the global route estimate.
- The fix's stage guards and ``eco/seen_nets.py`` rest on names of release 1.3's netlist; a later fix
  checks its own nets again.
- What earlier releases left open stays open: scan is checked in shift only, macro power is an estimate,
  the store-side equivalence is not in CI, power-up from random states rests on sign-off's four starts,
  QUALITY sits at 0x034, bit 7 of the run count is reached only by the unit bench, and dont_touch on the
  spares lives in the database only.
