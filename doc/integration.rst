dmr_top integration
===================

``dmr_top`` is a hard block of 2,289.60 x 1,432.62 um in IHP SG13G2 with its
13 SRAM macros inside. It has one supply pair (VDD, VSS), routes on Metal1 to
TopMetal1 and leaves TopMetal2 to the chip. Ports, registers and their timing
are given in dmr_top interface, and the data path in dmr_top specification.

Placement and pins
------------------

The block is placed with its west edge toward the front end, its east edge
toward the upconverter and its south edge toward the AXI master, the clock
and reset sources and the test access. The north edge carries supply only. The core starts 10.08 um in from the west and east die
edges and 11.34 um in from the south and north. The macro rows take
191.34 um plus a 20 um halo at the north and south core edges, so the side
pins lie in the band between them, and the south pins in the gap of the south
macro row:

=====  =============================================  =====  =========  ======================
edge   ports                                          pins   layer      span (um)
=====  =============================================  =====  =========  ======================
west   ``fe_*``                                       26     Metal3     y = 222.68 to 1,209.94
east   ``uc_*``                                       13     Metal3     y = 222.68 to 1,209.94
south  clk, rst_n                                     2      Metal2     x = 1,134.8 to 1,154.8
south  aclk, aresetn, ``s_axi_*``, ``scan_*``,        145    Metal2     x = 820.48 to 1,469.12
       test_mode, mbist_en, mbist_done, mbist_fail
north  none                                           0
=====  =============================================  =====  =========  ======================

Pins are at least 2 um apart, and each bus is kept together. The floorplan
stage places them within these spans and may move them whenever it is rebuilt,
so the chip takes the positions from the abstract LEF of the closing run.

The block may be mirrored about either axis or turned by 180 degrees, but not
by 90 degrees. The side pins are on Metal3 and the south pins on Metal2, the
kit's horizontal and vertical layers, and the supply straps run north-south on
TopMetal1, whose direction is vertical. A 90 degree turn would put all three
across their direction. The die is a whole number of Metal1 to Metal5 tracks
wide and high (4,770 of 0.48 um, 3,411 of 0.42 um), so in any of the four
orientations the pins stay on the tracks when the block's origin is on the
chip's track grid. The abstract declares no symmetry, so a placer keeps the
block in R0 and another orientation is set by hand.

Supply
------

Metal1 rails under the rows join TopMetal1 straps, 6 um wide at a pitch of
100 um per rail, that run from the south to the north die edge. VSS straps are
centred at x = 30.08 + 100i um (23 straps) and VDD straps at x = 80.08 + 100i
um (22 straps). Metal5 straps cross each macro and join its Metal4 supply
pins (VDD!, VDDARRAY! and VSS!, the first two on VDD) to TopMetal1. The
abstract offers VDD and VSS pins at both ends of every strap, 1.64 um deep.

The chip grid must feed the straps from the north and south edges. Sign-off
analyses the static drop with five feed points per rail on each of the two
edges:

====  =============================================  ==============
rail  strap centres (x, um)                          edges
====  =============================================  ==============
VDD   80.08, 580.08, 1,180.08, 1,680.08, 2,180.08    north, south
VSS   30.08, 630.08, 1,130.08, 1,730.08, 2,230.08    north, south
====  =============================================  ==============

.. figure from the closing run F35 of release 1.6

With these feeds sign-off found 0.28% drop (3.36 mV) on the worse rail at
its own power estimate of 26.40 mW. The limit is 2% at 1.25 times the
full-load power, 36.00 mW with our full-load workload (28.80 mW). Scaled
linearly to that power, the drop is 0.38%.

The abstract blocks Metal1 to TopMetal1 over the whole block, so the chip
connects its grid to the strap ends at the north and south edges only. It may
route over the block on TopMetal2, its own grid included. Nothing above
TopMetal1 was present when the block was extracted, so chip wires on TopMetal2
are not in the block's parasitics or timing.

Clocks
------

=====  =======================  ==================================================
clock  period                   source
=====  =======================  ==================================================
clk    8.4459 ns (118.4 MHz)    chip clock, 11 cycles a symbol
aclk   16.8918 ns (59.2 MHz)    the chip's divide-by-two of clk, on its own port
both   50 ns (20 MHz)           tester, in scan shift
=====  =======================  ==================================================

aclk's rising edges must fall on every other rising edge of clk, in phase at
the two ports. Both clocks are defined from time 0, and the paths between the
domains are timed as synchronous paths of one clk period without
synchronizers. Inside the block the aclk tree is delayed at its root so that
its mean arrival lies within 300 ps of clk's. The constraints put the edges of
both ports at the same time, with 0.25 ns setup and 0.05 ns hold uncertainty
on every path, so any skew that the chip leaves between the two ports comes
off the slack of the crossing paths.

The port budgets are referenced to the mean clock arrival at the block's port
registers. The chip must clock the front end's and the upconverter's
registers with the same insertion delay as the block's ``fe_`` and ``uc_``
registers, and the AXI master's with that of the block's aclk port registers.
The maximum insertion delay is 2.9 ns at the slow corner and 1.3 ns at the
fast corner for both clocks (dmr_top interface, section Clock latency).

.. figure from the closing run F35 of release 1.6

On the routed layout of release 1.6 (closing run F35) the ``fe_`` and ``uc_``
port registers see clk at 2.479 to 2.514 ns and the AXI port registers aclk
at 2.600 to 2.611 ns at the slow corner, and 0.985 to 1.004 ns and 1.104 to
1.110 ns at the fast corner. Every port register lies within 0.021 ns of its
clock's mean.

.. figure from sign-off run F35

Sign-off run F35 measured +1.169 ns of setup slack at the slow corner and
+0.082 ns of hold slack at the fast corner, over all modes.

Resets
------

rst_n resets the clk domain and aresetn the aclk domain. Both are active low,
and each passes through a synchronizer that times assertion as well as
release, so both clocks must run during reset. No order between the two is
required:

- Hold rst_n low from power-up. Start clk and aclk, hold both resets low for
  at least 8 cycles of their own clock, and release them in either order.
- The AXI port answers once both domains are out of reset. READY rises at the
  first aclk edge after the core's request drops, which is the 7th or 8th clk
  edge after rst_n rises, or at the 7th aclk edge after aresetn rises.
- rst_n alone resets the data path, the registers, lock and MEM_VALID, and
  holds every clk-domain output at 0. The SRAMs keep their contents, which
  count as stale. The AXI port stays up, answers the transfers it had accepted
  with SLVERR and holds new ones off.
- aresetn alone leaves the data path, the registers and the outputs running. A
  write with address and data both accepted is done whole or not at all, and
  unanswered responses are lost.

The edges and the outcome of every request during a reset are given in dmr_top
specification, section Resets, and dmr_top interface.

Test
----

test_mode and scan_en are static within a mode, and the timing runs set them
and mbist_en by case analysis:

=====  =========  =======  ========  ==================  ======================================
mode   test_mode  scan_en  mbist_en  clk, aclk           use
=====  =========  =======  ========  ==================  ======================================
func   0          0        0         8.4459, 16.8918 ns  normal operation
mbist  0          0        1         8.4459, 16.8918 ns  memory BIST at speed
shift  1          1        0         50 ns, 50 ns        scan shift, ``scan_in`` and
                                                         ``scan_out`` at half the period
=====  =========  =======  ========  ==================  ======================================

In shift scan_en opens every clock gate but the 13 macro clock gates, which
stay shut so that no macro is clocked while its inputs shift random data.
test_mode bypasses the reset synchronizers, so each internal reset follows its
port. The tester holds rst_n and aresetn high while it shifts.

Every flop is a scan flop on one of 16 chains, stitched by location after
global placement. A chain never changes clock, and every chain starts and ends
near the south pins and ends on a flop with a functional reset.

.. figure from the scan shift check of the closing run F35

Chain 0 holds the 121 aclk flops, and chains 1 to 15 hold 662 to 663 clk
flops. The 171 spare flops are in no chain.

The shift check (``make scan-sim``) shifted a pseudo-random stream through
every chain of the frozen routed netlist without a mismatch. Capture has not
been simulated, and no scan patterns have been generated.

Memory BIST runs March C- twice, with a solid and an alternating background,
over all 13 macros in parallel. To run it:

- Release both resets, with clk running at speed.
- Raise mbist_en and hold it high. BIST starts from idle as well as from
  traffic.
- mbist_done rises at the 10,251st clk edge after the first edge that samples
  mbist_en high, and mbist_fail is then high if any macro failed. Both hold
  until the next run or a core reset, also after mbist_en falls. If mbist_en
  falls before the end, the run stops without mbist_done, as the interface,
  section Resets, gives it edge by edge.
- MBIST_FAIL_MAP names the failing macros (bit 0 to 5 deint, 6 the codeword
  buffer, 7 to 12 intlv). It clears when a run starts. STATUS repeats
  mbist_done and mbist_fail.
- BIST overwrites every macro, so the output is valid again only after a core
  reset and a new lock.

Hand-off views
--------------

``make final views`` builds the block of release 1.6 and its views in
``build/dmr_top`` and ``build/dmr_top/views`` (dmr_top interface, section
Hand-off views). Those of release 1.5 build at commit ``2523e60``, and those
of releases 1.1 to 1.4 at commit ``1b2e9c1``:

============================  ====================================================================
file                          what it holds and assumes
============================  ====================================================================
``final.gds``                 the kit's cell and macro layouts merged into the routed block
``views/dmr_top.lef``         pins of the routed layout, VDD and VSS at the strap ends, Metal1 to
                              TopMetal1 blocked over the whole outline
``views/dmr_top_slow.lib``    cells and SRAMs at 1.08 V and 125 C
``views/dmr_top_typ.lib``     cells and SRAMs at 1.20 V and 25 C
``views/dmr_top_fast.lib``    cells at 1.32 V and -40 C, SRAMs at 1.32 V and -55 C, the kit's only
                              fast SRAM model
``views/dmr_top.v``           the final netlist without fill cells
``views/dmr_top.spef``        one extraction with the kit's single nominal model, for every corner
``views/dmr_top.sdc``         functional mode, port budgets set against the block's own mean clock
                              arrival, driving cells without their library name
``views/dmr_top_spares.txt``  the spare cells, see below
============================  ====================================================================

Each timing model comes from its own layout session with the SRAM Liberty of
its corner, so no corner's SRAM timing rests on another corner's model. All
three share the nominal SPEF, so the slow and fast models carry no corner
spread of the wires. The models cover functional mode only and include the
block's clock trees, so their input hold and output delay hold for a chip
clock with the insertion delay given above. The models time the inputs of a
gate that carry one signal one at a time, as sign-off does, and agree with
flat timing within 2.0 ps (dmr_top interface, section Hand-off
views).

The models contain no derate. The hand-off SDC loses the functional mode's 5%
derate, and a slow model rebuilt from an SDC with the derate added came out
the same. The clock uncertainty (0.25 ns) enters only the minimum period of clk
and aclk, and a slow model rebuilt without it differs only there. The chip
therefore applies its own derate and uncertainty once. We made both rebuilds
at the slow corner only, on the views that the flow of commit 8b66e6c builds.

Spare cells
-----------

Release 1.6 carries 57 clusters of spare cells for fixes in metal only
(dmr_top specification, section Spare cells). ``make views`` writes their
list beside the other views of ``build/dmr_top``:

=============================  =================================================================
file                           what it holds
=============================  =================================================================
``views/dmr_top_spares.txt``   one line for each spare cell: name, cluster, cell, lower-left x
                               and y in um, orientation, and each connected pin with its net
=============================  =================================================================

Each cluster holds two sg13g2_sdfrbpq_1, one sg13g2_dfrbpq_1, one
sg13g2_slgcp_1, sixteen logic gates, buffers and a delay cell, and six
sg13g2_tielo. Every input is tied low through the cluster's own tie cells and
every output is open, so the spares are static. Their flops are held in
reset, are on no clock tree and in no scan chain, and read 0 from power-up.
The spares are in the hand-off netlist and SPEF like any other cell. The
abstract and the timing models do not show them.

The spares are marked dont_touch in the database only. A flow that reads the
hand-off DEF or netlist again must set dont_touch on every ``spare_*`` cell and
net before any step that removes logic without loads, or it deletes them.

A fix in metal only keeps every cell and its place, filler cells included,
and changes at most Metal1 to TopMetal1 and their vias. It takes the nearest
spare of each kind whose output is still open, frees its inputs from the tie
net, and joins it to the fix's nets. A new flop takes the cluster's
sg13g2_buf_4 as its own leaf, one level above the leaves of the clock it joins,
and only where a gate drives its flops without a tree below it the cluster's
clock gate as a copy of that gate. A fix too large for the nearest cluster
needs new cells and every mask.

Power
-----

The three workloads of the specification, standard cells only, at the typical
corner:

.. figure from the power check of the closing run F35, its typical SPEF

========  ====================================  =======  ========  ======
workload  condition                             mW       of full   budget
========  ====================================  =======  ========  ======
full      multipath, 10 byte errors corrected   28.80    100%      100%
          per codeword, adaptation on
tracking  clean signal, ADAPT_FREEZE set, no    13.84    48.0%     50%
          RS errors
idle      no input lock, output muted           3.15     10.9%     15%
========  ====================================  =======  ========  ======

.. figure from sign-off run F35

Sign-off's own power check gives 26.40 mW for the full-load workload. Macro
power rests on the project's behavioural macro model and is an estimate only.

Square derivative S1
--------------------

S1 is release 1.4's function in a square block of 1,811.04 x 1,810.62 um, for
a chip slot that is square (dmr_top specification, section Square derivative).
It carries release 1.4's faults, which releases 1.5 and 1.6 mend, and builds at commit
``1b2e9c1``. Its ports, registers, clocks, modes, budgets and hand-off views
are those of release 1.4, and at that commit ``make square square-views``
builds it in ``build/dmr_top_square``. The core starts 10.08 um in from the
west and east die edges and 11.34 um in from the south and north, as in
release 1.4. Seven macros stand in a north row and six at the south corners,
three at each, so the side pins lie above the corners and the south pins
between them:

.. figure from the routed DEF of trial T15

=====  =============================================  =====  =========  ======================
edge   ports                                          pins   layer      span (um)
=====  =============================================  =====  =========  ======================
west   ``fe_*``                                       26     Metal3     y = 494.02 to 1,587.94
east   ``uc_*``                                       13     Metal3     y = 494.02 to 1,587.94
south  clk, rst_n                                     2      Metal2     x = 895.52 to 915.52
south  aclk, aresetn, ``s_axi_*``, ``scan_*``,        145    Metal2     x = 525.76 to 1,285.28
       test_mode, mbist_en, mbist_done, mbist_fail
north  none                                           0
=====  =============================================  =====  =========  ======================

In T15, and again in the closing run F31, the floorplan stage put the ``fe_`` pins at y = 690.5 to 778.7 um, the
``uc_`` pins at 642.2 to 667.4 um, clk at x = 911.52 um and rst_n at 913.92 um.
The die is 3,773 tracks of 0.48 um wide and 4,311 of 0.42 um high, so the
rules on mirroring and turning given above hold for S1 too.

The supply straps are release 1.4's, 18 of each rail: VSS at x = 30.08 + 100i
um and VDD at x = 80.08 + 100i um. Sign-off feeds five points per rail on
each of the north and south edges:

====  =============================================  ==============
rail  strap centres (x, um)                          edges
====  =============================================  ==============
VDD   80.08, 480.08, 980.08, 1,380.08, 1,780.08      north, south
VSS   30.08, 430.08, 930.08, 1,330.08, 1,730.08      north, south
====  =============================================  ==============

S1 carries 59 spare clusters, 1,534 cells, listed in
``build/dmr_top_square/views/dmr_top_spares.txt`` as for release 1.3. None is
in use. Every mask of S1 is new, so it has no list of changed masks.

.. figures from sign-off run F31

In F31 the clk port registers arrived at 2.765 to 2.816 ns at the slow corner
and 1.112 to 1.126 ns at the fast one, the aclk port registers at 2.718 to
2.725 ns and 1.148 to 1.153 ns, against the interface's 2.9 ns and 1.3 ns.
Static IR drop was 0.317% on VDD and 0.300% on VSS at sign-off's 26.01 mW.
The workloads drew 28.35 mW at full load, 13.36 mW tracking (47.1%) and
2.93 mW idle (10.3%), macro power aside.

Open items
----------

- No skew between the clk and aclk ports is budgeted beyond the clock
  uncertainty.
- The timing models share one nominal SPEF, and the fast model pairs cells at
  -40 C with SRAMs at -55 C.
- Chip wires on TopMetal2 over the block are not in the block's timing.
- Scan is checked in shift only. There is no capture simulation and no
  pattern set.
- Macro power is an estimate and is not in the workload table.
