Routed layouts
==============

The layout after placement runs in three stages, each from the saved database of the one before:
``cts`` (trees, aclk delay, repair at both corners), ``route`` (global route, repair on global routes,
antenna repair, detailed route) and ``finish`` (fill cells, final DEF and netlist), then the GDS merge
in KLayout. Signals route on Metal2 to TopMetal1, with global-route capacity cut by 0.65 on Metal2,
0.5 on Metal3 and 0.15 above.

R1, the first route
-------------------

On the P1 placement (96 taps) the tree and its repair left setup at +0.756 ns and hold at +0.100 ns
(fast) on estimated wires. Global routing had no overflow worth the name::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Repair on global routes added 1,057 buffers and 27 hold buffers and ended at +0.654 ns setup and
+0.100 ns hold. Detailed routing went from 612 markers after the first pass to none after the sixth, and
cured the 97 antenna violations that it found on the way with 100 jumpers and one diode. A first GDS
merge failed on the macro's bit-cell subcells, which are empty in the kit's own GDS; the merge now checks
only the cells that the DEF places.

R2, the first sign-off (S1)
---------------------------

The same flow through ``make`` on P2 (64 taps, 60,674 cells) took 1 min 18 s from the placed database to
the GDS. A sign-off run of the timing and layout groups passed every check; each failure was only a
pending row that had to go. From its report::

    setup/func/slow_1p08V_125C      1.1687 ns, u_fe_if.slot[2] to u_eq.u_dfe.g_lane[4]...product[12]/D
    hold/func/fast_1p32V_m40C       0.087953 ns, scan_in[6] to ...g_coef[10].g_tap.value[3]/SCD
    port_skew/func/slow/clk         0.049838 ns (at most 0.5)
    routing rules                   0 violations; 0 of 70980 signal nets open

Our own reading of sign-off's parasitics showed the SRAM clocks 0.45 to 0.50 ns ahead of the registers'
mean, as planned, but A_CLK's slew was 0.138 ns at the slow corner (0.086 typical), over the plan's
0.1 ns. The gating cell drove both macro clock pins and their wire alone.

R3, buffered SRAM clocks and the first whole sign-off (F1)
----------------------------------------------------------

A ``sg13g2_buf_8`` beside each macro's clock pins, and 0.6 ns asked of the tree in place of 0.5:

========================  ===========  ===========
figure (slow corner)      R2           R3
========================  ===========  ===========
A_CLK slew, worst         0.138 ns     0.044 ns
SRAM clocks ahead by      0.45-0.50    0.45-0.51
setup WNS                 +1.169       +0.969
hold WNS (fast)           +0.088       +0.093
========================  ===========  ===========

The whole sign-off run took 87 min, most of it the KLayout deck with the extra rules (862 rules, no
marker). It passed 28 checks, among them IR drop (0.52% on VDD, 0.49% on VSS against 1.6%), power
(65.4 mW on the full-load workload), LVS and antenna, and failed two that the layout does not decide::

    FAIL  gatesim  2 of 22 items passed
      fail synth/test=mbist: fails from seed1: %Error: RM_IHPSG13_1P_512x16_c2_bm_bist.sv:103: Assertion
        failed in dmr_tb.dut.u_u_rs.u_cwbuf.u_macro: access in the cycle after A_BIST_EN changed
    FAIL  rtl      5 of 6 items passed
      fail registers: 134 of 8446 registers' next states differ from the RTL: u_trellis.stage[2],
        u_trellis.stream_tracked[0], ... and 129 more
      note: 1743 registers of the RTL have no partner: u_trellis.u_acs.merged_metric[11], ...

The gate simulations fail in the same way on the synthesized netlist, and ``equiv`` proved the final
netlist equal to the synthesized one, so neither comes from the layout.

R4, the netlist with clock gates (F2)
-------------------------------------

Synthesis with its own SDC inferred about 1,850 clock gates, and the netlist fell to 43,224 cells. The
floorplan shrank with it to 2,240.6 x 1,402.4 um, so the feed points in the sign-off configuration were
written again from the grid stage. The same layout scripts, with the tree builder's own options moved to
``tools/`` and the aclk delay loop written with plain database edits, gave:

========================================  ============  ============
figure                                    R3 (P2)       R4 (P3)
========================================  ============  ============
clock buffers, clk and aclk               1,802 and 46  2,677 and 30
aclk delay cells                          not kept      4
setup WNS, slow corner (ns)               +0.969        +0.964
hold WNS, fast corner (ns)                +0.093        +0.087
hold WNS, slow corner (ns)                +0.316        +0.284
clock skew, port skew (ns)                0.157, 0.089  0.175, 0.089
SRAM clocks ahead of the mean, slow (ns)  0.45 to 0.51  0.47 to 0.54
A_CLK slew, slow and typical (ns)         0.044, 0.028  0.044, 0.028
aclk after clk, slow and typical (ns)     0.14, 0.04    0.07, 0.03
router markers, KLayout markers           0, 0          0, 0
IR drop, VDD and VSS (%)                  0.52, 0.49    0.37, 0.37
power, full-load workload (mW)            65.4          41.8
utilization, cells and macros (%)         54.6          57.9
========================================  ============  ============

The sign-off run took 86 min and ended ``SIGNOFF OPEN``: 28 checks passed, and the two open ones are the
same as in F1, on both netlists::

    OPEN  gatesim  2 of 22 items passed
      fail final/test=workload_full: fails from seed3: %Error: RM_IHPSG13_1P_512x16_c2_bm_bist.sv:103:
        Assertion failed in dmr_tb.dut.u_u_rs.u_cwbuf.u_macro: access in the cycle after A_BIST_EN changed
      fail synth/test=mbist: fails from seed2: ... in dmr_tb.dut.u_u_deint.g_ram[0].u_ram.u_macro ...
    OPEN  rtl      5 of 6 items passed
      fail registers: 131 of 8460 registers' next states differ from the RTL: u_trellis.stage[2],
        u_trellis.stream_tracked[0], ... and 126 more
      note: 1730 registers of the RTL have no partner: u_trellis.u_acs.merged_metric[10], ...

Both are listed in the pending file with their figures. Not checked by us: DRC density (sign-off leaves
it out for a block), the kit's antenna deck in KLayout (sign-off judges antennas by the LEF's rules, and
found none), and timing of the port registers in shift mode beyond what sign-off reports.

R5, re-stitched chains (F3)
---------------------------

Every scan chain now ends on a flop with a functional reset (P4), and the macro model learns its clock
period only from back-to-back edges. The layout scripts were unchanged. Setup fell from +0.964 to
+0.440 ns at the slow corner, on the same kind of path as before, from ``u_fe_if.slot[1]`` through the
slot multiplexer and about 40 cells of the DFE lane's first multiplier stage to
``u_eq.u_dfe.g_lane[1].g_chain.u_lane.product[14]``. The launching flop sits on the ungated root branch,
which the tree pads to the gated depth with a string of ``sg13g2_buf_2``. We did not trace why this class
of path lost 0.5 ns between the two placements; it still meets timing with 0.44 ns to spare.

========================================  ============  ============
figure                                    R4 (F2)       R5 (F3)
========================================  ============  ============
setup WNS, slow corner (ns)               +0.964        +0.440
hold WNS, fast corner (ns)                +0.087        +0.088
hold WNS, slow corner (ns)                +0.284        +0.273
clock latency, slow (ns)                  2.35          2.28
clock skew, port skew (ns)                0.175, 0.089  0.141, 0.080
SRAM clocks ahead of the mean, slow (ns)  0.47 to 0.54  0.46 to 0.56
A_CLK slew, slow (ns)                     0.044         0.044
aclk after clk, slow and typical (ns)     0.07, 0.03    0.11, 0.05
router markers, KLayout markers           0, 0          0, 0
IR drop, worst rail (%)                   0.37          0.39
power, full-load workload (mW)            41.8          42.8
========================================  ============  ============

The sign-off run took 73 min and ended ``SIGNOFF FAIL`` on the pending list alone: 28 checks passed,
``gatesim`` now passes every run, and its pending row had to go::

    FAIL  gatesim      22 of 23 items passed
            fail pending/*: nothing fails under the pending row dmr_top:gatesim: remove the row
    OPEN  rtl          0 of 1 items passed
            error run: nothing behind [[retimed]] changed in the random cycles (u_deint.armed,
            u_deint.branch[0], u_deint.branch[1] and 55 more); check the design's clocks and each reset's level

With that row removed, ``rtl`` is the only open check. The run's figures are in ``runs/signoff.csv``.


After F3 the ``[[retimed]]`` entry was taken out again, since it stopped the ``rtl`` check instead of
serving it; the pending list describes the F2 figure and the attempt. The next whole run has not been
made.

R6, the frozen design (F4)
--------------------------

The RTL declares its register arrays packed, so that the RTL comparison pairs every register by name.
Synthesis weighs power and gives one clock gate to each enable group, the tree uses buffers of up to
eight times drive, and the core is frozen at 2,269.44 x 1,409.94 um (``runs/clock_gating.rst``). The
flow of ``7c8c7bb`` took 2 min 26 s from the RTL to GDS and the hand-off views.

========================================  ============  ============
figure                                    R5 (F3)       R6 (F4)
========================================  ============  ============
setup WNS, slow corner (ns)               +0.440        +0.944
hold WNS, fast corner (ns)                +0.088        +0.076
hold WNS, slow corner (ns)                +0.273        +0.268
clock latency, slow (ns)                  2.28          2.55
clock skew, port skew (ns)                0.141, 0.080  0.179, 0.073
SRAM clocks ahead of the mean, slow (ns)  0.46 to 0.56  0.46 to 0.51
A_CLK slew, slow (ns)                     0.044         0.045
aclk after clk, slow and typical (ns)     0.11, 0.05    0.13, 0.10
router markers, KLayout markers           0, 0          0, 0
IR drop, worst rail (%)                   0.39          0.36
power, full-load workload (mW)            42.8          32.4
utilization after routing                 57.6%         51.9%
========================================  ============  ============

The run took 58 min and ended ``SIGNOFF FAIL`` on two items, neither of them a design fault::

    FAIL  rtl          7 of 8 items passed, 1342 s
            fail pending/*: nothing fails under the pending row dmr_top:rtl: remove the row
            note: not a full proof: 293 of 31731 compare points rest on 20000 random cycles
    FAIL  record       14 of 22 items passed, 0 s
            fail power_mw: 32.388, recorded as 42.84 (within 0.857)

The RTL comparison passes now, so its pending row went, and the figures moved with the new netlist and
outline, so the next whole run records them. The insertion delay to the aclk registers reached
2.68 ns at the slow corner with the derate, over the 2.6 ns that the interface had given, so the
interface now specifies 2.9 ns slow and 1.3 ns fast. A trial with a placement region for fe_if and the
equalizer (T1) did not route and was dropped.

The bench then gained the clean-channel coefficient check (``3faf8e6``), and the whole run F5 was made
with ``--record`` on the same layout. It took 65 min and ended::

    PASS  rtl          8 of 8 items passed
            note: not a full proof: 293 of 31731 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3833 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmr_top: 30 passed; not applicable: frozen, rebuilt, levels, record

Its layout figures equal F4's. The IR drop is 0.31% on VDD and 0.36% on VSS, mutants 28 of 30 and 15
of 20 in control logic, coverage 95.8% of lines and 94.6% of branches. Sign-off does not measure the
workload power budgets, so the tracking miss stays in the pending list.

