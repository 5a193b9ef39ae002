Release 1.3
===========

Release 1.3 adds spare cells to ``dmr_top`` for fixes in metal only (dmr_top specification, section Spare
cells): 57 clusters of 26 cells on the routed database of release 1.2, every input tied low through the
cluster's own tie cells and every output open. The logic is release 1.2's, with the same RTL, bench,
constraints and synthesized netlist, and nothing of release 1.2's layout moved or changed (record Spare
cells of release 1.3). The layout is built by ``make spare`` from commit ``6aee0db``; the commits after it
change documents, run records and pictures only. Releases 1.2 and 1.1 sign off alone with
``make signoff RELEASE=1.2`` and ``RELEASE=1.1`` from the same commit: runs F21 and F22 of ``b996098``, in
our own build folder, ended SIGNOFF PASS dmr_top_eco (32 passed) and SIGNOFF PASS dmr_top (31 passed),
with all 26 and 14 own checks passing. Release 1.0 rebuilds from ``d5f6b11`` (not rerun).

What changed
------------

============================================  ========================================================
change                                        reason
============================================  ========================================================
57 spare clusters: 2 scan flops, a reset      a later fix after the base layers are made needs cells
flop, a clock gate, 16 gates, buffers and a   that only metal has to reach; the mix follows ECO 1's
delay cell, 6 tie cells                       gates, scaled to ten gates and two flops
every standard cell within 200 um of a        a spare's wire stays within half of release 1.2's
cluster's centre                              setup margin at the slow corner
dont_touch spares, named ``spare_*``          no repair may use them, and a fix finds them by name
scan chain, gating share and clock tree       spare flops are off the chains and the tree by design
checks take the spares as specified
a hand-off list of the spares                 release 1.4 picks spares by query of it
============================================  ========================================================

The specification was written first and reviewed by a reviewer who had no part in it, with only the
requirements and the changed specification (design review rows T1 to T8). The review added a delay cell
and a second buffer to each cluster, a clock rule for spare flops and the reach measured to the spare
itself, and the text was corrected before the closing run.

Release run
-----------

``make signoff SIGNOFF_ONLY=--record`` of ``6aee0db`` from a clean clone, with the locked limits beside it
and an empty build folder (run F19), 44 minutes::

    SIGNOFF PASS dmr_top_spare: 31 passed; not applicable: rebuilt, levels, record
    ...
    own checks  26 passed, 0 pending, 0 failed
    RESULT PASS

The clone rebuilt release 1.1's routed DEF (sha256 ``f660111f...``) and release 1.2's (``3d3e8136...``)
byte for byte as F13 and F16 had, and the spare layout equal to trial T8's (``bd445898...``). The lock
was compared, and ``signoff/pending`` is empty.

=================  ==========================================================================  =======
check              result                                                                      state
=================  ==========================================================================  =======
scan shift         16 chains, 1,360 shifts, 0 mismatches; 171 spare flops off the chains,      pass
                   every input tied low
unknowns           25 control outputs known in all 4,000 samples after reset                   pass
memory BIST        mbist and mbist_fail pass on the routed netlist, 10,252 cycles              pass
gating share       96.6% of 10,195 flops behind a gate, the spare flops counted ungated        pass
workload power     idle 11.3%, tracking 47.0% of 28.59 mW                                      pass
clock tree         clk port registers 2.583 to 2.620 ns slow, 1.037 to 1.054 ns fast; aclk     pass
                   2.706 to 2.716 ns and 1.143 to 1.149 ns; 171 spare flops off the tree
outline            52.6% utilization, frozen core and die                                      pass
views              LEF, netlist and SPEF against the routed block; every figure of the three   pass
                   timing models within 2.0 ps of flat timing
locked testbench   the twelve runs of release 1.1's testbench on the spare layout's netlist    pass
=================  ==========================================================================  =======

Release bars
------------

``signoff run signoff/dmr_top_spare.toml --release`` on the same clone and build after F19 (run F20), 14
minutes::

    PASS  frozen       9 of 9 items passed, 259 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmr_top_spare: 32 passed; not applicable: rebuilt, levels

F20 reproduced F19's figures: setup +1.027 ns, hold +0.086 ns, 1,482 cells added, none removed, moved or
resized, 543 nets rerouted (goals 1,482, 0, 0, 0 and at most 684). Static IR drop was 0.268% on VDD
(3.22 mV) and 0.280% on VSS (3.36 mV) at sign-off's 26.27 mW; scaled to 1.25 x 28.59 = 35.74 mW it is
0.38% on the worse rail, which we scaled and did not rerun. Every port register lies within 0.067 ns of
its clock's mean. Coverage was 95.8% of lines and 94.4% of branches, and the bench caught 27 of 30 and
15 of 20 mutants, the survivors those of release 1.2.

Open
----

- No metal-only fix has been rehearsed on the spares. The clock rule for spare flops, a fix on a path
  with less than about 1.1 ns of slack, antenna repair by jumpers and the frozen base layers are for
  release 1.4 to show (design review rows T1 to T3, T6 and T7).
- dont_touch on the spares lives in the database only; a flow that reads the DEF or netlist again must
  set it (row T8).
- Setup is 7.4 ps lower than release 1.2's, where the router moved wires beside the new tie nets.
- What releases 1.1 and 1.2 left open stays open: scan is checked in shift only, macro power is an
  estimate, the store-side equivalence is not in CI, power-up from random states rests on sign-off's
  four starts, QUALITY sits at 0x034, and bit 7 of the run count is reached only by the unit bench.
