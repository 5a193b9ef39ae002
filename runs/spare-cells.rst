Spare cells of release 1.3
==========================

Release 1.3 adds 57 clusters of spare cells to the routed database of release 1.2, the layout of the
closing run F16, so that a later logic fix can be made in metal only. The RTL, bench, constraints,
synthesized netlist, the layout stages of release 1.1 and the ECO files of release 1.2 are unchanged,
and ``make eco`` still writes F16's routed DEF (sha256 ``3d3e8136...``, rebuilt from a clean clone in
F19). The spare stage ``eco/spare.tcl`` places the clusters, release 1.2's ``eco/route.tcl`` routes their
tie nets and ``flow/finish.tcl`` fills. The layout is signed off with ``signoff/dmr_top_spare.toml``, which
includes the locked limits unchanged, takes release 1.2's design, bench and synthesized netlist, and
freezes ports, pins, pin order, outline, placement, clock tree, netlist and logic against F16's DEF
with the exception ``spare_*``. The mix, reach, places and goals are derived in the dmr_top
specification, section Spare cells.

Clusters
--------

Each cluster holds 26 cells, 417.3 um2 and 110.4 um of row:

====================  =====  ==============================================
cell                  count  role names
====================  =====  ==============================================
sg13g2_sdfrbpq_1      2      ``sff0``, ``sff1``
sg13g2_dfrbpq_1       1      ``ff0``
sg13g2_slgcp_1        1      ``icg0``
sg13g2_mux2_1         1      ``mux0``
sg13g2_xor2_1         1      ``xor0``
sg13g2_xnor2_1        1      ``xnor0``
sg13g2_buf_4          1      ``clkbuf0``
sg13g2_dlygate4sd3_1  1      ``delay0``
sg13g2_a22oi_1        2      ``aoi0``, ``aoi1``
sg13g2_o21ai_1        1      ``oai0``
sg13g2_nand2_1        2      ``nand0``, ``nand1``
sg13g2_nor2_1         2      ``nor0``, ``nor1``
sg13g2_buf_2          2      ``buf0``, ``buf1``
sg13g2_inv_1          2      ``inv0``, ``inv1``
sg13g2_tielo          6      ``tie0`` to ``tie5``, driving ``lo0`` to ``lo5``
====================  =====  ==============================================

A cell is named ``spare_NN_ROLE`` and a tie net ``spare_NN_loK``, with NN the cluster. The 48 inputs of a
cluster go eight to each tie net, in the order of the table. The spare stage's query of free sites found
23,565 free stretches of row (361,034 um) once the fill was out. It placed 49 clusters on the
checkerboard lattice of 180 um pitch over the logic band (y = 223.0 to 1,209.6 um), three for coverage
among the port buffers of the south pins, where the farthest cells lay 388, 374 and 228 um from every
cluster, and five beside the registers of release 1.2's changes (two at ctrl_regs, one each at rs_dec's
flags, the rrc and the AXI read data). The farthest standard cell now lies 198.0 um from a cluster's
centre. Cluster boxes measure 53.4 to 135.8 um in width plus height, median 71.4 um, and the legalizer,
run with every other cell locked, moved none of the 1,482 spares.

.. figure:: spare-cells.png

   The spare cells of release 1.3 (highlighted) over the logic band and the south gap, from the routed
   DEF of F19.

``make spare`` writes the list of every spare cell with its cluster, cell, place, orientation and the tie
net of each input to ``build/dmr_top_spare/views/dmr_top_spares.txt``, beside the other hand-off views.

Attempts
--------

======  =================================================  ==================================================
run     what                                               found
======  =================================================  ==================================================
T7      clusters of 24 cells (no delay cell, one buffer    structure passed without an exception: an
        of each size), 1,368 cells; sign-off's structure,  ``[[allow]]`` of ``constant_output`` for the spares
        frozen, equiv and rtl checks on the placed DEF     matched no finding and failed, and was removed.
        of the spare stage                                 equiv, rtl and frozen passed, the last with
                                                           exceptions for 1,368 cells, 228 clock pins and
                                                           171 registers
T8      clusters of 26 cells after review row T4, routed   every check run passed but goals, which lacked
        and filled; sign-off's layout, timing, structure   the bench's figures in a partial run. 1,482 cells
        and frozen checks                                  added, none removed, moved or resized, 543 nets
                                                           rerouted. The routed report stage failed on the
                                                           171 spare flops' tied clock pins
F19     ``make signoff SIGNOFF_ONLY=--record`` of          SIGNOFF PASS, 26 own checks passed
        ``6aee0db`` from a clean clone
F20     ``signoff run signoff/dmr_top_spare.toml           see the release record
        --release`` on F19's clone and build
======  =================================================  ==================================================

The routed report of release 1.2 (``flow/report_place.tcl``) fails on any register clock pin without a
clock, and the spare flops' clocks are tied low by design. ``eco/spare_report.tcl`` runs that report and
then admits its clock finding only while every pin listed is a spare flop's clock. On a copy of the spare
layout with the clock pin of ``u_rs.decoded`` disconnected it failed, naming that pin and the five
endpoints left unconstrained. The scan chain, gating share and clock tree checks were changed to take
the spares as specified, each shown failing on a bad copy (``own_checks.rst``, section Release 1.3).

Before and after
----------------

F19's layout equals T8's byte for byte (``final.def`` sha256 ``bd445898...``).

=====================================  ========================  ========================
figure                                 release 1.2 (F16)         release 1.3 (F19)
=====================================  ========================  ========================
setup worst slack (slow)               +1.034 ns                 +1.027 ns
hold worst slack (fast, slow)          +0.086 ns, +0.276 ns      +0.086 ns, +0.276 ns
placed cells without fill              52,734                    54,216
standard-cell area                     1,071,568 um2             1,095,355 um2
utilization (cells and macros)         51.9%                     52.6%
wire length                            3,043,520 um              3,062,180 um
nets rerouted against release 1.2      -                         543 (342 new, 201 moved)
gating share                           98.2% of 10,024 flops     96.6% of 10,195 flops
full, tracking, idle (own check)       28.58, 13.45, 3.23 mW     28.59, 13.45, 3.23 mW
tracking and idle share                47.0%, 11.3%              47.0%, 11.3%
sign-off power (full load)             26.27 mW                  26.27 mW
clk port registers (slow, fast)        2.583 to 2.620 ns,        2.583 to 2.620 ns,
                                       1.037 to 1.054 ns         1.037 to 1.054 ns
scan                                   16 chains, 1,360 shifts   16 chains, 1,360 shifts, 171 spare
                                                                 flops off the chains, tied
=====================================  ========================  ========================

Setup lost 7.4 ps. The router rerouted 201 nets of release 1.2 beside the new tie nets, two of them on the
new worst path (``_01770_`` and ``_18069_``), and the moved wires changed the coupling of others: the net
driven by ``_32428_`` gained 2.0 fF. That path, from ``u_fe_if.slot[3]`` to bit 12 of the product of
feedback lane 4, went from +1.050 to +1.027 ns, while F16's worst path, to bit 15 of lane 0, went from
+1.034 to +1.033 ns. Hold moved by less than 0.1 ps, and power by 0.01 mW: the spares never switch and
leak 0.30 uW at the typical corner.

What was not checked
--------------------

- No metal-only fix was rehearsed on the spares. The clock rule, the reach for a fix on a path under
  about 1.1 ns of slack, antenna repair by jumpers and the frozen base layers are release 1.4's to show
  (design review rows T1 to T3, T6 and T7).
- dont_touch is set in the database only; the hand-off DEF and netlist cannot carry it (row T8).
- No own check counts the loads on a tie net; sign-off's electrical check holds them to 8.
- The layout report (``build/dmr_top_spare/6_final.rpt``) is built by ``make spare``, not by
  ``make signoff``, and was read on our own build of the same layout.
