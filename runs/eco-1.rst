ECO 1: the quality mute of release 1.2
=======================================

Release 1.2 adds the quality mute (dmr_top interface, section Quality mute) as a functional ECO on the
routed database of release 1.1, the layout of the closing run F13 of ``5b738f9``. The RTL, bench,
constraints, layout scripts and synthesis script of release 1.1 are unchanged, and ``make final`` still
builds that database. The ECO is the patch ``eco/quality_mute.patch``, which make applies to a copy in
``build/dmr_top_eco/src``, the cone extraction ``eco/cones.py`` and the stages ``eco/start.tcl``,
``eco/place.tcl`` and ``eco/route.tcl``, followed by the fill stage of release 1.1. It is signed off with
``signoff/dmr_top_eco.toml``, which includes the locked limits unchanged and adds a [frozen] table and the
ECO's size goals. The method and the size estimate are in the dmr_top specification, section Release 1.2
as an ECO.

The patch
---------

=================================  =====  =======  ===================================================
file                               added  removed  content
=================================  =====  =======  ===================================================
``rtl/ctrl_regs.sv``               60     2        QUALITY, the run count and the quality mute, the
                                                   counter gate's new term, STATUS bit 8, an assertion
``rtl/rs_dec.sv``                  8      0        the decoded toggle
``rtl/dmr_top.sv``                 7      2        the quality mute into the output mute
``tb/dmr_tb.sv``                   386    29       the quality mute's cases in six of the twelve runs
``tb/dmr_model_pkg.sv``            2      0        the address of QUALITY and its STATUS bit
``tests/units/ctrl_regs_tb.sv``    746    0        new unit bench, N up to 255
``tests/units/rs_dec_tb.sv``       33     3        the decoded toggle
=================================  =====  =======  ===================================================

The patched RTL synthesizes to 41,773 cells and 10,024 registers (release 1.1: 41,654 and 10,005). The
19 new registers are RUN_LIMIT (8), the run count (8), the quality mute, ctrl_regs' copy of the decoded
flag and the flag itself in rs_dec. Synthesis inferred no clock gate for them: they sit on ctrl_regs'
configuration and counter gates and on the rs gate, as in the RTL.

The edits
---------

``eco/endpoints.txt`` lists the registers of release 1.1 whose next state now reads the new logic: the
read data bits 0 to 8 of ctrl_regs (QUALITY and STATUS bits 3 and 8), the 12 bits of uc_sample and the
symbol mute flag of the rrc, and the enable of the ctrl_regs counter gate. With the 19 new flops that makes
42 endpoints. Their cones in the new netlist hold 355 gates, which were copied into the database with new
names (``eco_1`` to ``eco_355``). The old cones of the 23 rewired endpoints left 138 gates and antenna
diodes without a load, and these were removed.

New flops took their clock from a leaf of their unit's gate with room under the fanout limit of 8, or
from a new leaf buffer beside the nearest leaf:

=======================================  ===============================================================
flops                                    clock
=======================================  ===============================================================
``u_rs.decoded``                         ``clknet_leaf_34__00379_`` of ``u_gate_rs``
RUN_LIMIT bits 0 to 3                    leaves 0 and 6 of ``u_ctrl_regs.u_gate_config`` (two each)
RUN_LIMIT bits 4 to 7                    new leaf ``eco_clkbuf_leaf_3`` (sg13g2_buf_4) on the gate's root
                                         net ``clknet_0__00375_``, beside leaf 6
run count bits 0 to 5, quality mute,     new leaf ``eco_clkbuf_leaf_1`` beside leaf 9 of
copy of the decoded flag                 ``u_ctrl_regs.u_gate_counter``, on ``clknet_2_2__f__00376_``
run count bits 6 and 7                   new leaf ``eco_clkbuf_leaf_2`` beside leaf 7, on
                                         ``clknet_2_1__f__00376_``
=======================================  ===============================================================

Every leaf of the counter gate already drove 8 flops, so its new flops needed two leaves; the parent
nets had 4 loads each. Each new flop entered the clk scan chain ahead of the nearest scan flop of that
clock: the copy of the decoded flag ahead of ``u_tcm.start_index[4]``, the quality mute ahead of
``u_tcm.u_coder.last_difference[5]``, the run count ahead of ``force_mute``, ``mem_valid`` and
``enc_state_preload[3]``, RUN_LIMIT ahead of ``enc_state_preload[11]`` and ``lock_loss[6, 9, 10, 11]``,
and ``u_rs.decoded`` ahead of ``u_mbist.bist_addr[7]``. Reset and scan enable came from the nearest
neighbour's nets with room.

The new cells were placed at the mean of what they connect to and legalized with every other cell locked.
Two RUN_LIMIT flops moved about 50 um from that point, because the configuration registers' area is full.
Repair, allowed to touch only the new cells and the touched nets, added 24 fanout buffers on boundary nets
that had reached the fanout limit and 7 hold buffers. From the ECO's logs::

    eco: 377 instances added, 654 nets to route again
    eco: after the edits, setup worst slack (slow) 0.949 ns, hold worst slack (fast) 0.051 ns
    eco: after repair, 31 instances more, setup worst slack (slow) 0.960 ns, hold worst slack 0.100 ns (fast), 0.297 ns (slow)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Those slacks are on estimated parasitics of the touched nets. The router's detailed pass and the antenna
check found nothing to repair. The whole ECO, synthesis included, takes under a minute.

.. image:: eco-1.png
   :width: 100%

The picture shows the cells that the ECO added (green) in the box around them: most beside the control
registers above the south macro row, and the output mute's gates beside the rrc at the east edge.

Attempts
--------

=====  ======================================  ===================================================
run    what failed                             fix
=====  ======================================  ===================================================
T6     sign-off's extraction found no or       new instances and nets take the escaped names of the
       partial parasitics on 63 nets, and      database (``u_ctrl_regs.run_count\[0\]...``);
       power and IR could not read the SPEF    without the escape the brackets read as bus bits
       (``net u_ctrl_regs.run_limit[7]...``
       ``not found``)
F15    frozen placement: buffer                unchanged cells are locked during repair as well as
       ``fanout14703`` moved by one site       during legalization
       (1.92 um); the view netlist check read  the check reads the configuration that signed the
       the configuration of release 1.1        layout off
F16    nothing                                 closing run
=====  ======================================  ===================================================

T6 was ``signoff run signoff/dmr_top_eco.toml --only`` with every layout, logic and timing check on the
first ECO layout. F15 was ``make signoff`` on the second layout in our own build folder. Electrical repair
had moved ``fanout14703`` although every unchanged cell carried dont_touch, so the lock now covers repair
too, and no cell of release 1.1 moves. Everything else of T6 and F15 passed: equivalence, the RTL
comparison, DRC, LVS, slack at every mode and corner, gate simulation, coverage and mutants, and in F15 all
own checks but the view netlist check. No ECO attempt missed a timing, power or size target.

Closing run F16
---------------

``make signoff SIGNOFF_ONLY=--record`` of ``3a99b72`` from a clean clone, with the locked limits beside it
and an empty build folder, 56 minutes: it built the layout of release 1.1 from the RTL, applied the ECO,
and signed off the ECO's layout with its own configuration::

    PASS  frozen       7 of 7 items passed, 270 s
            note: placement: frozen.except allows 138 changes
            note: clock_tree: frozen.except allows 22 changes
    PASS  goals        9 of 9 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  slack        60 of 60 items passed, 258 s
    SIGNOFF PASS dmr_top_eco: 31 passed; not applicable: rebuilt, levels, record
    own checks  26 passed, 0 pending, 0 failed
    RESULT PASS

The lock was compared (``0 of 7 locked files are missing or changed``). The frozen figures against the
goals of the specification:

==============================  ==========  =============  ==========
frozen figure                   estimate    goal           F16
==============================  ==========  =============  ==========
cells added                     about 400   at most 450    408
cells removed                   about 140   at most 160    138
cells of release 1.1 moved      0           0              0
cells of release 1.1 resized    0           0              0
nets rerouted                   about 700   at most 1,000  910
==============================  ==========  =============  ==========

The 408 added cells are the 355 cone gates, the 19 flops, the 3 leaf buffers and the 31 repair buffers.
Nets rerouted counts 910 against the 654 that the ECO routed again, because the router also moved
wires of neighbouring nets.

Before and after, F13 (release 1.1) against F16 (release 1.2), on the same outline:

=========================================  ======================  ======================
figure                                     F13                     F16
=========================================  ======================  ======================
setup, slow corner (func and mbist)        +1.034 ns               +1.034 ns
setup, shift                               +22.74 ns               +22.74 ns
hold, fast corner                          +0.086 ns               +0.086 ns
hold, slow corner                          +0.276 ns               +0.276 ns
clk port registers, slow                   2.582 to 2.606 ns       2.583 to 2.620 ns
clk port registers, fast                   1.037 to 1.048 ns       1.037 to 1.054 ns
aclk port registers, slow and fast         2.706 to 2.715 ns,      the same
                                           1.143 to 1.149 ns
full load, standard cells                  28.57 mW                28.58 mW
tracking                                   47.0% (13.44 mW)        47.0% (13.45 mW)
idle                                       11.3% (3.23 mW)         11.3% (3.23 mW)
sign-off's power, func                     26.26 mW                26.27 mW
flops behind a gate                        98.2% of 10,005         98.2% of 10,024
placed cells, utilization                  52,464, 51.8%           52,734, 51.9%
scan chains                                16, up to 659 flops     16, up to 676 flops
coverage, lines and branches               95.8%, 94.4%            95.8%, 94.4%
mutants, all and control                   27 of 30, 16 of 20      27 of 30, 15 of 20
=========================================  ======================  ======================

The worst setup and hold slack of the block are those of release 1.1 to the picosecond, and no path
through the ECO's cells comes near them. The worst paths through the ECO's cells, from ``make eco-paths``
on F16's views and parasitics, in functional mode:

===========  =========================================================================  ========
check        path                                                                       slack
===========  =========================================================================  ========
setup, slow  ``u_ctrl_regs.rs_uncorrectable[0]`` through the repair buffer               +1.239 ns
             ``fanout15637`` to ``rs_uncorrectable[3]`` (the counter's carry chain)
setup, fast  ``u_ctrl_regs.uncorrectable_step`` to ``scan_out[12]``                       +3.432 ns
hold, slow   ``u_tcm.start_index[8]`` to ``u_ctrl_regs.decoded_last`` (scan link)         +0.387 ns
hold, fast   ``u_rs.decoded`` to ``u_ctrl_regs.decoded_last``                             +0.135 ns
===========  =========================================================================  ========

The read data cones read bits 0 to 8 of RS_UNCORRECTABLE and the other counters, whose outputs then
reached the fanout limit and got repair buffers. The run count's reset removal is met by 0.890 ns at the
fast corner. Clock insertion at the clk port registers moved by up to 14 ps at the slow corner, from the
changed wiring around them, within the limit of 2.9 ns and the spread of 0.3 ns.

Not checked: the hold margin of the repaired scan links in shift mode beyond sign-off's shift-mode
slack, which passed, and the ECO on a layout other than that of F13.

After F16, ``eco/route.tcl`` gained an antenna repair loop (diodes, legalization with every other cell
locked, and the router again, at most three times) that runs only while the antenna check finds a
violation. On F16's layout the check found none, and the stage wrote the same routed DEF as in F16
(sha256 ``fdf83c99a7b05a0a...``). The loop itself has not run on any layout.
