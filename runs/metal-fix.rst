Metal-only fix of release 1.4
=============================

Release 1.4 adds STATUS.QUALITY_SEEN (dmr_top interface, section Quality mute) to the routed database of
release 1.3, the layout of the closing run F19, by rewiring spare cells only. The RTL and bench changes are
the second patch ``eco/quality_seen.patch``, applied after release 1.2's to a copy in
``build/dmr_top_seen/src``. ``eco/seen_nets.py`` checks the functions of the nets that the fix joins,
``eco/metal.tcl`` runs the pin edits of ``eco/seen_edits.tcl`` on the routed database with the global
route updated, and ``eco/metal_route.tcl`` routes the changed nets in detail. No placement, repair or
fill step runs. The layout is signed off with ``signoff/dmr_top_seen.toml``, which includes the locked
limits unchanged, takes the twice-patched design, bench and synthesized netlist, and freezes ports, pins,
pin order, outline, placement, base layers, the clock tree (but the new leaf buffer and its flop) and the
wiring of TopVia1, TopMetal1, TopVia2 and TopMetal2 against F19's DEF. The clock tree joined the frozen
items after F25 and F26. The method is in the dmr_top specification, section Release 1.4 in metal only.

The fix
-------

Seven spares of cluster 52, beside ctrl_regs, carry the new flop and its logic:

- spare_52_sff0 holds ``quality_mute | (quality_held & ~clear_counters)``, made by spare_52_aoi1 and
  spare_52_inv1 from the mute, the held copy and ``_01202_`` (the inverse of clear_counters). Its clock
  is a leaf of its own, spare_52_clkbuf0 on clknet_2_0__f__00376_, one level above the leaves of the
  counter gate, and it enters scan chain 11 ahead of u_ctrl_regs.lock_loss[16].
- spare_52_nor0, spare_52_oai0 and spare_52_inv0 make the new A2 input of _34828_, the o21ai ahead of
  rd_data[9]: ``_04057_ & ~(status & (quality_held | quality_mute))``, with the STATUS decode
  ``eco_net_160`` that ECO 1 built for bit 8.

Two pins of release 1.3's cells move (A2 of _34828_ and SCD of lock_loss[16]), seven nets are new, and the
stage touches 20 nets in all. The router moved three more nets (_08470_, net12814, net3889) to make room,
so 23 nets differ from release 1.3, as the frozen check counts. The mute's net grew from 161.1 to 476.0 um,
its added 315 um almost all on Metal4 (+237.7 um) and Metal5 (+73.9 um).

.. figure:: metal-fix.png

   The 23 nets that the fix rerouted, found by comparing the routed DEF of release 1.3 (F19) with that of
   the fix (the same in F25), drawn by layer over the placement around ctrl_regs: Metal2 blue, Metal3
   green, Metal4 orange and Metal5 purple, with the vias as small squares (Via1 teal, Via2 black, Via3
   dark red, Via4 olive). The mute's new wire (pink outline, 315 um, nearly all of it on Metal4 and
   Metal5) runs from the mute flop at the top down to the seven spares of cluster 52 (yellow, enlarged at
   right), and red rings mark the two moved pins. ``eco/picture_wires.py`` draws it (``make
   runs/metal-fix.png``).

Attempts
--------

The fix was first laid out in two steps that failed and were corrected before the closing run:

- T9 ran sign-off's structure, crossings, frozen, equiv and rtl checks on the first layout. equiv failed
  on one register, u_ctrl_regs.rd_data[9]. The simulation that had found the nets evaluated gates with an
  inverted input (nand2b, nor2b, nand3b) with the wrong operator precedence, so three address nets that it
  took for a partial STATUS decode were not one. With the simulation mended, the full decode eco_net_160
  was found, the read term was rebuilt from it (a nor2 in place of an a22oi and a nand2), and
  ``eco/seen_nets.py`` was written to check every joined net before the edits.
- T10 repeated those five checks on the corrected layout, and all passed (frozen with 25 nets rerouted).
- T11 was a whole ``make signoff`` of that layout (run F23, 47 minutes), in which the new flop took its
  clock from spare_52_icg0 as a copy of the counter gate and its scan link took the delay cell. Every
  sign-off check passed but record, which has no row until a run with ``--record``. The review (design
  review, row M1) then showed that the copy skips the two buffer levels and the leaf below the counter
  gate. The edits were changed while T11's own checks ran, and make rebuilt the layout under them, so its
  own-check results belong to neither layout and are not used. Our clock tree check, run alone on T11's
  layout with T11's extracted parasitics, failed at the slow corner:

      clk    1        1096     2.120     2.619     2.805     0.685
      clock tree: FAULT clk level 1: a register -0.520 ns from the mean 2.640 ns
      CLOCK TREE FAIL

The corrected fix uses the cluster's buf_4 as the new flop's leaf on the net that feeds its neighbour's
leaf. At the global route estimate of the fix stage its clock arrives at 2.389 ns against 2.428 ns at
lock_loss[16], and the scan link holds by 0.17 ns at the fast corner without the delay cell.

Before and after
----------------

.. figures from F19 (release 1.3) and from the closing run F25 of release 1.4

The closing run F25 is ``make signoff SIGNOFF_ONLY=--record`` of ``e9bc900`` in a clean clone, with the
locked limits beside it. The clone rebuilt the routed DEFs of releases 1.1, 1.2 and 1.3 byte for byte as
F13, F16 and F19 had (sha256 ``f660111f...``, ``3d3e8136...``, ``bd445898...``) and the fix's DEF
(``f08c3e54...``), the same as our own build folder's. It ended ``SIGNOFF PASS dmr_top_seen`` (31 passed;
record written) with all 26 own checks passing, in 49 minutes. The run before it on the same clone, F24 of
``faaaf48``, passed every check that ran, but size, equiv and gatesim could not run: ``make signoff`` did not
build the twice-patched copy's synthesized netlist, which no layout stage of the fix needs. ``e9bc900``
makes it a prerequisite of the sign-off run.

=============================  ====================  ====================
figure                         release 1.3 (F19)     release 1.4 (F25)
=============================  ====================  ====================
cells added, removed, moved    1,482, 0, 0           0, 0, 0
cells resized                  0                     0
nets rerouted                  543                   23 (goal at most 40)
placed cells                   54,216                54,216
setup, slow corner             +1.027 ns             +1.027 ns
hold, fast / slow corner       +0.086 / +0.276 ns    +0.086 / +0.276 ns
registers                      10,024                10,025
power full / track / idle      28.59 / 13.45 / 3.23  28.59 / 13.45 / 3.23 mW
port registers, slow           2.583 to 2.620 ns     2.583 to 2.620 ns
wire                           3.06218e6 um          3.06290e6 um
TopMetal1 wire                 10,714.5 um           10,714.5 um
scan                           16 chains, 1,360      16 chains, 1,362 shifts
gating share                   96.6% of 10,195       96.6% of 10,195
coverage (lines, branches)     95.8%, 94.4%          95.8%, 94.4%
mutants (all, control)         27 of 30, 15 of 20    27 of 30, 15 of 20
=============================  ====================  ====================

The fix shows in no timing figure of the block: its paths have over 2.5 ns of setup slack, and the mute's
worst path, which lost 0.42 ns to the new load, keeps +3.26 ns. The frozen check found 0 cells added,
removed, moved or resized, the base layers of release 1.3, and TopVia1 to TopMetal2 unchanged. The router
left no antenna violation, so no bridge was needed. The new flop (``spare in use`` in the gating report)
is gated, and the 170 other spare flops stay off the tree and the chains.

The release bars are in the record Release 1.4.

What was not checked
--------------------

- QUALITY_SEEN at the exact clk edge at which the mute clears is reached by the ctrl_regs unit bench only.
  The top bench knows that edge only to a window of several cycles, so a rule in which the clear wins over
  a holding mute passes it. The fault ``tests/faults/quality_seen_clear_wins.patch`` shows the unit bench
  catching it.
- Scan capture is not simulated. The shift check runs through the new flop in chain 11.
- The mute's new wire, about 330 um as estimated before routing and 315 um as routed, is beyond the reach of the spare specification. It was timed before
  the fix was made (specification, section Release 1.4 in metal only).
- The routing of the fix keeps release 1.3's layer range, Metal2 to TopMetal1, since a lower top layer
  made the router redo the 91 nets with wire above it. The frozen check holds TopVia1 and above unchanged.
