Own checks
==========

Sign-off measures most targets itself. Seven make targets of ours cover the rest, on the netlist and
layout of one stage: the placed design by default, the routed one with ``CHECK_STAGE=final``. A run
copies the netlist, DEF and SPEF files to ``build/checks/STAGE`` together and keeps their checksums in
``inputs.txt`` there, because the layout stages were rebuilt several times while we worked. A check
that misses its target fails, and its report stays beside the missing ``.pass`` file. A check that
cannot judge (a missing or unreadable input, a report it cannot parse) fails too. ``make own-checks``
runs all seven.

``make signoff`` runs them on the routed design after the whole sign-off run, also when its verdict is
not PASS, with the parasitics that run extracted: the typical corner's for power, the slow and fast
corners' for the clock tree. It adds the checks of the hand-off views (``runs/views.rst``) and writes
``build/dmr_top/signoff_summary.txt``, one line for the verdict and one for each check: pass, FAIL, or
pending when ``signoff/pending`` lists the check's key or every key its FAULT lines name
(``power_idle``, ``power_tracking``). make fails unless the verdict is PASS or OPEN and no own check
fails.

================  ================================================================  ======================================
Target            What it does                                                      Passes when
================  ================================================================  ======================================
``scan-sim``      traces the 16 chains through the netlist from ``scan_in`` to      every flop is on exactly one chain
                  ``scan_out`` and shifts a pseudo-random stream through each one   and every bit comes out as it went in
                  in shift mode (``test_mode`` and ``scan_en`` high, 50 ns clocks)
``xprop``         resets the netlist from an unknown start, then feeds samples and  no control output is unknown at a
                  four AXI transfers for 4,000 cycles in four states                falling clock edge after the release
``bist-sim``      runs the bench's ``mbist`` and ``mbist_fail`` on the netlist      both end in ``BENCH PASS``
``gating-share``  follows every flop's clock back to its port and counts the gates  at least 90% behind a gate
``power``         takes each workload's activity over its steady window from the    all three workloads read, every pin
                  bench on the netlist, and reports power at the typical corner     annotated from its own workload's
                                                                                    file, idle/full at most 15%,
                                                                                    track/full at most 50%
``clock-skew``    reports insertion delay by clock and gating level at the slow     each clock has a tree, every register
                  and the fast corner, and the arrival at the port registers        lies within 0.3 ns of its clock's
                                                                                    mean, port registers within the
                                                                                    insertion delay and spread of the
                                                                                    interface document, section Clock
                                                                                    latency
``outline``       holds the stage's DEF to the floorplan targets as                 ``floorplan-check``'s targets, and
                  ``floorplan-check`` does; on the routed DEF without fill cells,   on the routed DEF utilization 50 to
                  without the scan trace, and with the frozen outline               54%, core equal to ``CORE_SIZE``,
                                                                                    die area within the locked goal
================  ================================================================  ======================================

The simulations run in four states on the netlist with cell models that ``scripts/liberty_models.py``
writes from the functions in the kit's typical Liberty, the gating cell's latch included. Registers
change 100 ps after their clock edge, so that a flop behind more of the tree's zero-delay buffers still
samples its neighbour's old value. The macro is the project's own model. The scan bench also ran in
Verilator with the same models on the earlier 96-tap netlist of 76,231 cells (76 s to build, pass).

Results
-------

Closing run F13
~~~~~~~~~~~~~~~

``make signoff`` of commit ``5b738f9`` (release 1.1, RTL frozen there) from a clean clone
(runs/closing.rst) ran every check on the routed design with the parasitics that its sign-off run
extracted:

=================  ==========================================================================  =======
Check              routed design of ``5b738f9``, run F13's parasitics                          target
=================  ==========================================================================  =======
scan-sim           16 chains (121 aclk flops, 658 or 659 clk flops each), 1,326 shifts,        met
                   0 mismatches
xprop              all 25 control outputs known in all 4,000 samples after reset               met
bist-sim           mbist passes in 10,252 cycles, mbist_fail flags the planted macros          met
gating-share       98.2% of 10,005 flops behind a gate, 87.5% behind two levels, 742 level-2   met
                   gates
power, idle        11.3% of full (3.23 of 28.57 mW), every pin of each workload annotated      met
power, track       47.0% of full (13.44 of 28.57 mW)                                           met
clock-skew, slow   clk registers 2.539 to 2.731 ns, aclk 2.706 to 2.715 ns; port registers     met
                   clk 2.582 to 2.606 ns (0.012 ns from their mean), aclk 2.706 to 2.715 ns,
                   against 2.9 ns and 0.3 ns
clock-skew, fast   port registers clk 1.037 to 1.048 ns (0.006 ns), aclk 1.143 to 1.149 ns,    met
                   against 1.3 ns
outline            utilization 51.8%, core 2,269.44 x 1,409.94 um, die 3,280,127 um2           met
=================  ==========================================================================  =======

Power report of the three workloads (typical corner, extracted parasitics, steady window of each
workload's run on the routed netlist)::

    power: workload_full annotates 194474 of 194474 pins (100.00%) from build/checks/final/activity/workload_full.saif
    power: workload_track annotates 194474 of 194474 pins (100.00%) from build/checks/final/activity/workload_track.saif
    power: workload_idle annotates 194474 of 194474 pins (100.00%) from build/checks/final/activity/workload_idle.saif
    power: typical corner, clocks propagated, parasitics extracted (build/checks/final/parasitics.spef), in mW
    workload         sequential combinational    clock   macros  std cells
    workload_full        14.047         8.151    6.375    0.018     28.574
    workload_track        5.482         3.197    4.759    0.018     13.438
    workload_idle         0.903         0.634    1.689    0.001      3.227
    power: workload_idle / workload_full = 11.3% of standard-cell power (limit 15%), met
    power: workload_track / workload_full = 47.0% of standard-cell power (limit 50%), met
    POWER PASS

Against F10 the clock network takes 0.22 mW more in tracking and idle, and 0.22 mW more at full load:
the tree of this layout is deeper (up to 17 buffers to a clk register), and its port registers sit
0.15 to 0.19 ns later. The data path's sequential and combinational power moved by less than 0.12 mW.
The RTL changes since F10 add 13 gate enable terms and the PN tables, so we take the difference as the
tree builder's, as between the two layouts of attempt 1 (record Clock gates that synthesis did not
infer).

Memory BIST on the routed netlist, both runs of the bench::

    bist_mbist.log:NOTE: mbist_done at cycle 13406, mbist_fail 0
    bist_mbist.log:FIGURE mbist_cycles 10252
    bist_mbist.log:BENCH PASS
    bist_mbist_fail.log:NOTE: mbist_done at cycle 10306, mbist_fail 1
    bist_mbist_fail.log:NOTE: mbist_done at cycle 20641, mbist_fail 1
    bist_mbist_fail.log:FIGURE mbist_cycles 10252
    bist_mbist_fail.log:BENCH PASS

Closing run F10
~~~~~~~~~~~~~~~

``make signoff`` of commit ``098ade9`` (release 1.1, RTL of ``6e65f8c``) from a clean clone
(runs/closing.rst) ran every check on the routed design with the parasitics that its sign-off run
extracted:

=================  ==========================================================================  =======
Check              routed design of ``098ade9``, run F10's parasitics                          target
=================  ==========================================================================  =======
scan-sim           16 chains (121 aclk flops, 658 or 659 clk flops each), 1,326 shifts,        met
                   0 mismatches
xprop              all 25 control outputs known in all 4,000 samples after reset               met
bist-sim           mbist passes in 10,252 cycles, mbist_fail flags the planted macros          met
gating-share       98.2% of 10,005 flops behind a gate, 87.5% behind two levels, 742 level-2   met
                   gates
power, idle        10.6% of full (2.99 of 28.27 mW), every pin of each workload annotated      met
power, track       46.5% of full (13.15 of 28.27 mW)                                           met
clock-skew, slow   clk registers 2.303 to 2.508 ns, aclk 2.519 to 2.527 ns; port registers     met
                   clk 2.408 to 2.476 ns (0.051 ns from their mean), aclk 2.519 to 2.527 ns,
                   against 2.9 ns and 0.3 ns
clock-skew, fast   port registers clk 0.986 to 1.009 ns (0.013 ns), aclk 1.065 to 1.070 ns,    met
                   against 1.3 ns
outline            utilization 51.5%, core 2,269.44 x 1,409.94 um, die 3,280,127 um2           met
=================  ==========================================================================  =======

Power report of the three workloads (typical corner, extracted parasitics, steady window of each
workload's run on the routed netlist)::

    power: workload_full annotates 192758 of 192758 pins (100.00%) from build/checks/final/activity/workload_full.saif
    power: workload_track annotates 192758 of 192758 pins (100.00%) from build/checks/final/activity/workload_track.saif
    power: workload_idle annotates 192758 of 192758 pins (100.00%) from build/checks/final/activity/workload_idle.saif
    power: typical corner, clocks propagated, parasitics extracted (build/checks/final/parasitics.spef), in mW
    workload         sequential combinational    clock   macros  std cells
    workload_full        14.080         8.040    6.154    0.018     28.273
    workload_track        5.495         3.118    4.540    0.018     13.153
    workload_idle         0.906         0.608    1.473    0.001      2.987
    power: workload_idle / workload_full = 10.6% of standard-cell power (limit 15%), met
    power: workload_track / workload_full = 46.5% of standard-cell power (limit 50%), met
    POWER PASS

Memory BIST on the routed netlist, both runs of the bench::

    bist_mbist.log:NOTE: mbist_done at cycle 13406, mbist_fail 0
    bist_mbist.log:FIGURE mbist_cycles 10252
    bist_mbist.log:BENCH PASS
    bist_mbist_fail.log:NOTE: mbist_done at cycle 10306, mbist_fail 1
    bist_mbist_fail.log:NOTE: mbist_done at cycle 20641, mbist_fail 1
    bist_mbist_fail.log:FIGURE mbist_cycles 10252
    bist_mbist_fail.log:BENCH PASS

Closing run F7
~~~~~~~~~~~~~~

``make signoff`` of commit ``f87845c`` from a clean clone (runs/closing.rst) ran every check on the
routed design with the parasitics that its sign-off run extracted:

=================  ==========================================================================  =======
Check              routed design of ``f87845c``, run F7's parasitics                           target
=================  ==========================================================================  =======
scan-sim           16 chains (121 aclk flops, 669 or 668 clk flops each), 1,346 shifts,        met
                   0 mismatches
xprop              all 25 control outputs known in all 4,000 samples after reset               met
bist-sim           mbist passes in 10,252 cycles, mbist_fail flags the planted macros          met
gating-share       98.2% of 10,155 flops behind a gate, 87.6% behind two levels, 747 level-2   met
                   gates
power, idle        10.2% of full (3.26 of 31.87 mW), every pin of each workload annotated      met
power, track       52.0% of full (16.57 of 31.87 mW)                                           pending
clock-skew, slow   clk registers 2.446 to 2.660 ns, aclk 2.619 to 2.630 ns; port registers     met
                   clk 2.552 to 2.643 ns (0.051 ns from their mean), aclk 2.619 to 2.630 ns,
                   against 2.9 ns and 0.3 ns
clock-skew, fast   port registers clk 1.022 to 1.044 ns (0.015 ns), aclk 1.104 to 1.111 ns,    met
                   against 1.3 ns
outline            utilization 52.1%, core 2,269.44 x 1,409.94 um, die 3,280,127 um2           met
=================  ==========================================================================  =======

Power report of the three workloads (typical corner, extracted parasitics, steady window of each
workload's run on the routed netlist)::

    power: workload_full annotates 193807 of 193807 pins (100.00%) from build/checks/final/activity/workload_full.saif
    power: workload_track annotates 193807 of 193807 pins (100.00%) from build/checks/final/activity/workload_track.saif
    power: workload_idle annotates 193807 of 193807 pins (100.00%) from build/checks/final/activity/workload_idle.saif
    power: typical corner, clocks propagated, parasitics extracted (build/checks/final/parasitics.spef), in mW
    workload         sequential combinational    clock   macros  std cells
    workload_full        16.036         8.460    7.375    0.018     31.871
    workload_track        7.328         3.387    5.856    0.018     16.571
    workload_idle         0.905         0.741    1.612    0.001      3.258
    power: workload_idle / workload_full = 10.2% of standard-cell power (limit 15%), met
    power: workload_track / workload_full = 52.0% of standard-cell power (limit 50%), MISSED

The clock column is the clock network (tree buffers and gates), and the macros are the 13 SRAMs, whose
figure comes from the macro Liberty's power tables and does not count toward the budgets. Memory BIST on
the routed netlist, both runs of the bench::

    bist_mbist.log:NOTE: mbist_done at cycle 13406, mbist_fail 0
    bist_mbist.log:FIGURE mbist_cycles 10252
    bist_mbist.log:BENCH PASS
    bist_mbist_fail.log:NOTE: mbist_done at cycle 10306, mbist_fail 1
    bist_mbist_fail.log:NOTE: mbist_done at cycle 20641, mbist_fail 1
    bist_mbist_fail.log:FIGURE mbist_cycles 10252
    bist_mbist_fail.log:BENCH PASS

Earlier runs
~~~~~~~~~~~~

The routed design that the flow of ``c044968`` builds gives the frozen netlist and DEF again (netlist
``8ebdd18b66bd``, DEF ``2a70e03803fc``). We ran ``make signoff SIGNOFF_ONLY="--only parasitics"
SIGNOFF_OUT=build/signoff_test`` on it, so the own checks read that run's SPEFs (typical
``f0f06eaea09b``, slow ``16b77065d2a0``, fast ``ae3a039ac06d``):

=================  ==========================================================================  =======
Check              routed design, sign-off run's parasitics                                    target
=================  ==========================================================================  =======
scan-sim           16 chains, 1,346 shifts, 0 mismatches                                       met
xprop              all 25 control outputs known in all 4,000 samples after reset               met
bist-sim           both runs pass, 10,252 cycles                                               met
gating-share       95.6% behind a gate, 87.6% behind two levels, 745 level-2 gates             met
power, idle        12.8% of full (4.63 of 36.25 mW), every pin of each workload annotated      met
power, track       60.7% of full (22.01 of 36.25 mW)                                           pending
clock-skew, slow   clk registers 2.450 to 2.637 ns, aclk 2.679 to 2.684 ns; port registers     met
                   clk 2.508 to 2.566 ns (0.030 ns from their mean), aclk 2.679 to 2.684 ns,
                   against 2.9 ns and 0.3 ns
clock-skew, fast   clk registers 0.965 to 1.063 ns, aclk 1.134 to 1.140 ns; port registers     met
                   clk 1.003 to 1.013 ns (0.006 ns), aclk 1.134 to 1.140 ns, against 1.3 ns
outline            utilization 51.9%, core 2,269.44 x 1,409.94 um, die 3,280,127 um2           met
=================  ==========================================================================  =======

The port registers are the 39 clk registers behind the ``fe_`` and ``uc_`` ports and 107 aclk registers
at the AXI ports, found by tracing from each port to the first or last register. The clock tree at
the slow corner now reads the slow SPEF with its maximum RC, where the earlier runs below read the
typical SPEF with slow cells, so the arrivals lie about 0.09 ns later than in the frozen design's row.
The summary of that trial ended::

    power                    pending  power_tracking: workload_track takes 60.7% of full-load power, ...
    clock_skew_slow          pass     CLOCK TREE PASS
    clock_skew_fast          pass     CLOCK TREE PASS
    outline                  pass     8 passed, 0 failed
    views_lef                pass     LEF PASS
    views_timing_model_slow  FAIL     s_axi_arvalid hold fall: model 1.9391 ns, flat 1.9099 ns
    ...
    own checks  10 passed, 1 pending, 3 failed
    RESULT FAIL: the sign-off verdict is not PASS or OPEN, 3 own checks failed

A run with ``--only`` is no sign-off, so its PARTIAL verdict fails ``make signoff`` as it should. The
three failures are the hand-off timing models (``runs/views.rst``). The trial took about 10 minutes on a
shared machine, about 2.5 of them the extraction.

The frozen design is the routed netlist and DEF that the flow of ``7c8c7bb`` builds (netlist
``8ebdd18b66bd``, DEF ``2a70e03803fc``), with sign-off run F4's typical SPEF (``84323354e09d``) and the bench
of ``7c8c7bb``:

============  ==========================================================================  ======
Check         frozen design                                                               target
============  ==========================================================================  ======
scan-sim      16 chains, 1,346 shifts, 0 mismatches                                       met
xprop         all 25 control outputs known in all 4,000 samples after reset               met
bist-sim      both runs pass, 10,252 cycles                                               met
gating-share  95.6% behind a gate, 87.6% behind two levels, 745 level-2 gates             met
power, idle   12.8% of full (4.63 of 36.25 mW)                                            met
power, track  60.7% of full (22.01 of 36.25 mW)                                           missed
clock-skew    clk registers 2.360 to 2.547 ns, aclk 2.658 to 2.663 ns, aclk mean 0.204    met
              ns after clk's
============  ==========================================================================  ======

Utilization and density of the routed layout come from ``make final`` (``build/dmr_top/6_final.rpt``,
fill cells left out): 51,489 cells and the macros fill 51.9% of the core. Cell area over row area in
250 um tiles, north at the top::

       25   41   34   50   47   49   38    5    0
        8   48   46   62   53   56   45   62    6
       12   61   44   46   49   55   52   52   49
       15   61   56   52   59   57   56   64   20
       10   61   36   61   54   64   56   53    0
       23   31   28   30   57   59   44   43   25

The densest tile holds 64%. The west end of the band is light (10 to 15%), because the placer pulled
fe_if and the equalizer toward the centre, and tiles within the macro rows hold little logic.

The clock-skew check crashed OpenROAD on its first pin once a SPEF was read, until the script updated
timing before reading arrivals (``e9bc481``). ``runs/clock_gating.rst`` gives the power breakdown
and why tracking misses.

Earlier designs
~~~~~~~~~~~~~~~

The placed design is netlist ``dc650674eed6`` (DEF ``8aea3b54f057``) from the RTL of ``c434dde``, run
with the bench of ``c434dde``. The final design is netlist ``e6b8da437d4a`` (DEF ``d7899ee00066``) from
the RTL of ``f52bf6c``, run with the bench of ``c60e1e4``. No SPEF was written yet, so both use
placement parasitics.

============  =======================================  =========================================  ======
Check         placed                                   final                                      target
============  =======================================  =========================================  ======
scan-sim      16 chains, 10,163 flops, 0 mismatches    16 chains, 10,150 flops, 0 mismatches      met
xprop         11 of 25 outputs unknown (``scan_out``)  11 of 25 outputs unknown (``scan_out``)    missed
bist-sim      both runs pass                           both runs pass                             met
gating-share  95.1% behind a gate                      95.1% behind a gate                        met
power, idle   13.0% of full                            7.4% of full                               met
power, track  74.4% of full                            94.3% of full                              missed
clock-skew    no clock tree                            every register within 0.21 ns of its mean  met
============  =======================================  =========================================  ======

Those two misses led to changes, recorded in ``clock_gating.rst`` and in the scan stitching rule (no
chain ends on a flop whose clear is tied off). The same checks on the routed design from commit
``c280abf`` (synthesis with its own SDC, netlist ``e42ebf186afd``, DEF ``bba57b9598f8``) with that
stitching rule, placement parasitics again:

============  ================================================================  ======
Check         final, gated                                                      target
============  ================================================================  ======
scan-sim      16 chains, 1,346 shifts, 0 mismatches                             met
xprop         all 25 control outputs known in all 4,000 samples after reset     met
bist-sim      both runs pass, 10,252 cycles                                     met
gating-share  96.7% behind a gate, 84.7% behind two levels or more              met
power, idle   10.3% of full (4.65 of 44.97 mW)                                  met
power, track  63.9% of full (28.75 of 44.97 mW)                                 missed
clock-skew    clk registers 1.541 to 1.873 ns, aclk 2.245 to 2.274 ns           met
============  ================================================================  ======

The clock-skew check also shows aclk's registers 0.48 ns after clk's mean in that run, where the plan
asks for 0.3 ns; sign-off's own clock check, which holds port registers to their clock's mean, passed.

Scan shift
~~~~~~~~~~

Chain 0 holds the 121 ``aclk`` flops and chains 1 to 15 hold 668 or 669 ``clk`` flops each, with no
inverter on any chain. Each chain is shifted for twice the longest length, so every flop carries a
stream of both values. From the final run::

    chain  0:  121 flops, 1226 bits compared,    0 mismatches
    chain  1:  669 flops,  678 bits compared,    0 mismatches
    ...
    SCAN PASS: 16 chains, 1346 shifts

In shift every clock gate is open, so the macro model reports clocks without an access. These reports
are left out of the verdict.

Unknowns after reset
~~~~~~~~~~~~~~~~~~~~

``uc_valid``, ``fe_error_valid``, ``mbist_done``, ``mbist_fail`` and the five AXI valid and ready
outputs are known from the release on. ``scan_out`` is not, on 11 of the 16 chains::

    scan_out[1]      unknown in 4000 of 4000 samples, first at cycle 18
    ...
    scan_out[10]     unknown in 204 of 4000 samples, first at cycle 18
    ...
    XPROP FAIL: 11 of 25 control outputs unknown after reset

The last flop of each of those chains has its reset tied off. On the final netlist ten of them are SRAM
output capture flops, which load only when their macro is read and so stay unknown through idle, and
one is the register file's address register, which loads at the first transfer (eight and three on the
placed netlist). The stitching already keeps synchronizer first stages off the chain ends. Ending each
chain on a flop with a reset clears this miss.

Memory BIST
~~~~~~~~~~~

Both runs pass on both netlists, with ``mbist_fail`` low after ``mbist`` and high after
``mbist_fail``. The earlier bench counted the march from cycle 20 (10,286 cycles), the final one from
the rise of ``mbist_en`` (10,252 cycles, checked exactly), and in ``mbist_fail`` the final bench runs a
second march after the stuck bit is planted::

    NOTE: mbist_done at cycle 10306, mbist_fail 1
    FIGURE mbist_cycles 10252
    NOTE: mbist_done at cycle 20641, mbist_fail 1
    BENCH PASS

Clock gating
~~~~~~~~~~~~

The same shares hold on both netlists (final shown):

===========  ======  =======  =======  =======  =======
Unit         flops   ungated  level 1  level 2  gated %
===========  ======  =======  =======  =======  =======
u_eq         3,560   0        3,547    13       100.0
u_trellis    2,363   0        2,363    0        100.0
u_rs         956     0        940      16       100.0
u_deint      716     0        620      96       100.0
u_intlv      706     0        610      96       100.0
u_tcm        627     0        627      0        100.0
u_rrc        543     0        517      26       100.0
u_ctrl_regs  290     290      0        0        0.0
u_mbist      117     0        117      0        100.0
u_ctrl_axi   111     63       48       0        43.2
u_fe_if      103     90       0        13       12.6
others       58      56       0        2        3.4
all          10,150  499      9,389    262      95.1
===========  ======  =======  =======  =======  =======

The 27 level-2 gates are the 26 SRAM clock and capture gates and the port group's gate, which sits
behind ``u_gate_port_first``. The 11 gates that synthesis inferred on ``aclk`` count as level 1 of that
clock.

Workload power
~~~~~~~~~~~~~~

Activity starts at the output start that the bench announces (cycle 49,145 for full and track, to the
run's end at 99,000) and at cycle 1,000 for idle (to 40,155). Figures are standard-cell power in mW at
the typical corner:

========  =====================  ==================
Workload  placed (ideal clocks)  final (clock tree)
========  =====================  ==================
full      30.642                 79.220
track     22.803                 74.706
idle      3.970                  5.863
========  =====================  ==================

The placed design has no tree, so its clocks stay ideal. Propagated clocks there would put the slew of
one unbuffered clock net on every register, and gave 81 mW of register power for track alone. The
final figure includes 23.9 mW of clock tree.

Track misses its budget by far. Both workloads hold frame lock, so every level-1 gate stays open, and
only 2.6% of the flops sit behind a gate that could close in track. The final report by unit shows
the equalizer (17.4 mW full, 17.8 mW track), the trellis decoder (10.1, 10.3) and the RS decoder (4.0,
4.6) unchanged. Synthesis left the update datapaths and RS stages ungated (``SEQ-011``: 11 gates for
48 bits, 456 bits with a late or untimed enable), so the plan's level-2 gating is not in the netlist.

Clock tree
~~~~~~~~~~

The final design, slow corner, latest arrival at the clock pin::

    clock  level   sinks    min_ns   mean_ns    max_ns spread_ns
    aclk   registers    121     1.664     1.676     1.693     0.029  (up to 7 buffers deep)
    clk    0         426     1.127     1.281     1.349     0.221
    clk    1        9341     1.270     1.333     1.435     0.165
    clk    2         262     1.245     1.318     1.415     0.170
    clk    macro      13     0.982     0.995     1.005     0.023
    clk    registers  10029     1.127     1.331     1.435     0.308  (up to 12 buffers deep)
    clock tree: aclk registers' mean arrival minus clk registers' 0.345 ns

The macros lead the registers by 0.34 ns. The tree stage's own log reports the ``aclk`` registers
0.006 ns ahead of ``clk``'s and the macros 0.42 to 0.46 ns ahead, where OpenROAD finds 0.345 ns behind
and 0.34 ns ahead on the same database (``4_1_cts.def`` ``6f30593a6a9f`` gives the figures above to the
last digit). The check also passed on an earlier tree (``4_cts.def`` ``806a449079c3``), with a spread
of 0.301 ns on clk.

Seen to fail
------------

Each check was run once on an input broken on purpose. ``scripts/break_netlist.py`` made the broken
netlists from the placed one in ``build/checks/broken/``, and each ran as, for example, ``make scan-sim
CHECK_STAGE=broken_scan CHECK_NETLIST=build/checks/broken/scan.v``.

============  ===========================================================  ======================================
Check         Broken input                                                 Result
============  ===========================================================  ======================================
scan-sim      ``--tie u_gate_rrc.u_cell SCE "1'b0"``, which keeps the      chains 13 to 15 with 365, 383 and 382
              rrc gate closed in shift                                     unknown bits, SCAN FAIL
xprop         ``--tie output14774 A "1'bx"``, the output buffer of         ``uc_valid`` unknown in 4,000 of 4,000
              ``uc_valid``                                                 samples, 12 outputs unknown
bist-sim      ``--tie 'u_intlv.g_ram[2].u_ram.dout[3]$_DFF_P_' D "1'b0"``  ``mbist_fail`` 1, ``MBIST_FAIL_MAP``
                                                                           0x200, BENCH FAIL in ``mbist``
gating-share  ``--bypass u_gate_eq.u_cell``, which moves 3,547 clock       60.2% behind a gate, FAIL
              pins to clk
power         the simulator's activity files before their names are        62,791 pins without activity, FAIL
              made plain
power         workload_idle left out, and track's file without the         no activity file for workload_idle,
              1,071 entries of u_rrc                                       ``workload_track: 3258 pins without
                                                                           activity``, both budgets not judged,
                                                                           POWER FAIL
power         full's file cut after 5 MB, and an empty file for track      ``workload_full: ... cannot be read
                                                                           (STA-0169)``, ``the activity file of
                                                                           workload_track ... is missing or
                                                                           empty``, POWER FAIL
clock-skew    a copy of the interface document with 2.4 ns at the slow     the clk port register of fe_error[6]
              corner for clk (``SKEW_INTERFACE``)                          at 2.566 ns, over the insertion delay
                                                                           of 2.4 ns, CLOCK TREE FAIL
outline       a copy of the routed DEF with the die 10 um wider            ``die area 3,294,453 um2 lies outside
                                                                           3,278,500 to 3,281,800 um2``, FAIL
clock-skew    the placed design, and the tree stage's database with        no clock tree; 3 levels over 0.1 ns
              ``SKEW_LIMIT=0.1``
============  ===========================================================  ======================================

The power check first ran without the annotation test and reported figures from the escaped files,
with every register's activity guessed by the tool and the clocks of the untreed design propagated
(idle 11.9%, track 98.8%). That is why it now fails on any pin without activity and keeps the clocks
ideal until a tree exists. It also skipped a budget when a workload's figure was missing, and read
each workload over the activities of the one before, so a file that lacked pins would have passed
with the earlier workload's activity on them. It now clears the activities between workloads and fails
on a missing, empty or unreadable file, and on a budget it cannot judge. The tool does not clear the
85 output and 2 clock ports, so for track and idle those keep the activity of the workload before.

Misses and open points
----------------------

- Track power is 60.7% of full against 50% on the frozen design (``runs/clock_gating.rst``).
- Power uses the typical SPEF of sign-off run F4. Macro power comes from the project's behavioural model
  and is an estimate.
- The ``scan_out`` unknowns and the ``aclk`` offset of the earlier designs are gone on the frozen
  design: every chain ends on a flop with a reset, and aclk's mean lies 0.204 ns after clk's.
- The four-state run covers functional mode only, for 4,000 cycles. The generated cell models are
  pessimistic where a multiplexer's select is unknown and both inputs agree, which showed no unknown
  beyond ``scan_out``.
- Scan is checked in shift only, with no capture cycle.
- The outline check does not trace the scan chains on the routed DEF. There the trace reports seven
  faults, the first ``chain 0 does not end at scan_out[0]``, while the scan simulation shifts all 16
  chains of the routed netlist clean. We have not found where the trace goes wrong after routing.
- The whole ``make signoff`` has not been run, because the whole sign-off run takes about 65 minutes;
  only the trial with ``--only parasitics`` above.

Release 1.2
-----------

On the ECO's layout, ``make signoff`` runs the same checks with the patched bench (bist, power) and the
netlist of the ECO, and adds the twelve runs of the testbench of release 1.1, as locked, on that netlist
(``build/checks/eco_final/TEST.locked``). In the closing run F16 all 26 passed: scan shift through the 16
chains with the 19 new flops (1,360 shifts), unknowns, both BIST runs, gating share 98.2% of 10,024
flops, idle 11.3% and tracking 47.0% of 28.58 mW, the clock tree at both corners, outline and
utilization 51.9%, the four view checks and the twelve locked runs (record ECO 1). The outline check
still leaves the routed chains to the scan simulation, as above.

Release 1.3
-----------

The spare layout adds 171 flops and 57 clock gates that the specification keeps off the clock tree and
the scan chains, with every input tied low (dmr_top specification, section Spare cells). Three checks
failed on them as they stood, and now take them as specified and nothing more:

================  ==============================================  ====================================================
check             change                                          seen failing on a bad copy
================  ==============================================  ====================================================
``scan-sim``      a ``spare_*`` flop may stay off the chains      SCE of ``spare_00_sff1`` moved to ``scan_en``; a
                  only with D, CLK, RESET_B (and SCD, SCE) on     functional flop taken off its chain; a functional
                  tie-low nets of its own cluster; a spare on a   gate driving a spare tie net; ``spare_00_sff0``
                  chain or any other flop off one still fails     spliced into chain 1: each fails
``gating-share``  spare flops count as not gated, in a row of     a spare flop's clock moved behind a gate; a
                  their own; a spare gate that drives nothing is  functional gate's output cut: each fails
                  left out, any other such gate fails
``clock-skew``    a spare flop whose clock is its own cluster's   a spare flop moved onto the clk tree; a functional
                  tie is counted and left out of the tree; a      flop's clock tied to a spare tie: each fails
                  spare on the tree, or a functional flop on a
                  tie, fails
================  ==============================================  ====================================================

The bad copies were made with ``scripts/break_netlist.py`` or by editing a copy of the DEF, and each
check printed its FAULT line and exited 1. On release 1.2's layout the three checks give the same chains
and figures as before, with one more report line that counts no spares. The routed layout report of the
spare stage (``eco/spare_report.tcl``) runs release 1.2's report and admits only the clock check's
finding of unclocked register pins, and only while every pin it lists is a spare flop's clock. A copy of
the spare layout with the clock pin of ``u_rs.decoded`` disconnected failed it. No own check counts the
loads on the tie nets; sign-off's electrical check holds them to the fanout limit of 8.

Release 1.4
-----------

The metal-only fix puts one spare flop (spare_52_sff0) on the counter gate's tree and into scan chain 11,
and uses a spare buffer as its leaf. The three checks changed for release 1.3 failed on it as a spare on
the tree and a chain, and now take a spare that drives a net from Q (or GCLK, for a gate) as any other
cell:

================  ==============================================  ====================================================
check             change                                          seen failing on a bad copy
================  ==============================================  ====================================================
``scan-sim``      a spare flop that drives a net must be on a     the routed netlist with lock_loss[16] taking its
                  chain, and is counted with the others           SCD from lock_loss[17] again: "spare flop
                                                                  spare_52_sff0 is in use and on no chain", and the
                                                                  fork of chain 11
``gating-share``  such a flop counts as gated behind its gate,    the first layout's netlist with the Q output of
                  in a row of its own; an unused spare flop       spare_52_sff0 cut, so that an unused spare sits
                  behind a gate still fails                       behind spare_52_icg0: FAULT, exit 1
``clock-skew``    such a flop joins the tree and its clock's      the first layout of the fix (trial T11), with its
                  mean, and is held to the 0.3 ns bound; an       extracted parasitics: a register -0.520 ns from the
                  unused spare on the tree still fails            mean at the slow corner, CLOCK TREE FAIL
================  ==============================================  ====================================================

``eco/seen_nets.py`` checks the functions of the nets that the fix joins on release 1.3's netlist before
the edits run (dmr_top specification, section Release 1.4 in metal only). A copy of that netlist with the
inverter that drives ``_01202_`` fed from ``_01200_`` in place of ``_01201_`` failed it:

    FAIL  _01202_ is the inverse of clear_counters (2096 samples hit)
    seen_nets: 1 of the fix's assumptions fail

The fix stage itself stops if any cell, its master, place or orientation differs from release 1.3 after
the edits or after routing. Its route step, given a list of release 1.3's cells with one orientation
changed, stopped with "metal: routing changed a cell or its place". The frozen check of sign-off holds
the same with its base layers.

The changed-mask list of release 1.4 (``eco/mask_list.py``, ``make seen-views`` and ``masks-check`` in
``make signoff``) fails when a base layer, TopVia1 or a layer above it, or a placed cell of the top differs
between release 1.3's GDS and release 1.4's, and when an input is missing, empty or unreadable. ``make
masks-fault`` ran it twice on bad inputs in our build folder (run T13), and both runs failed with exit
status 1 and wrote no list. In the first, ``tests/faults/mask_list_fill_moved.py`` copied release 1.4's GDS
with one sg13g2_fill_1 moved left by one site onto its sg13g2_fill_2 neighbour::

    moving sg13g2_fill_1 r0 *1 1187.04,11.34 onto its left-hand neighbour sg13g2_fill_2 r0 *1 1186.08,11.34
    FAIL 1 placed cells of dmr_top only in start, 1 only in final
    FAIL Activ.drawing (1/0) differs: 2 polygons, 0.3200 um2, 0 texts
    FAIL GatPoly.drawing (5/0) differs: 2 polygons, 0.3040 um2, 0 texts
    FAIL Cont.drawing (6/0) differs: 1 polygons, 0.0256 um2, 0 texts
    FAIL pSD.drawing (14/0) differs: 2 polygons, 0.7590 um2, 0 texts

Metal1 and NWell showed no difference there, since the filler's rails and well merge with its
neighbours', so the comparison of placed cells is what finds a filler moved within such a run. In the
second run the final GDS named did not exist::

    FAIL build/dmr_top_seen/no_such.gds does not exist
    mask list: FAIL, no comparison

Square derivative S1
--------------------

The floorplan check (``scripts/check_floorplan.py``) holds S1 to its own plan with ``--plan square``: a
1:1 outline, the core of ``SQUARE_CORE``, the north row of seven, the four south-corner macros flush with
the south core edge and the two second-tier macros 80 um above the corner ones, all facing the centre, and
a south gap of at least 2 um a south pin plus the keep-outs. The other items are those of release 1.4,
with the feed points of S1's configuration. Given release 1.4's routed DEF in our build folder, beside
trial T15, it failed with exit status 1::

    FAIL  outline: die 2290 x 1433 um is 1.598:1
    FAIL  frozen outline: core 2269.44 x 1409.94 um, SQUARE_CORE is 1790.88 x 1787.94 um
    FAIL  macros: the south row is not in the order deint3, deint4, intlv4, intlv3 (and 2 more)
    FAIL  feed points: VDD feed point (80.08, 1809.62) on TopMetal1 lies on no TopMetal1 strap of VDD (and 9 more)
    4 passed, 4 failed

and the check of release 1.4's plan, given S1's routed DEF, failed on the outline, the core, the macros
and the feed points the same way. Both plans pass on their own layouts.

Release 1.5
-----------

The scan shift check now fails on any error of the macro model, since shift clocks no macro once the
macro clock gates stay shut there. Given the placed netlist of the flow before that change (the scan swap
moved every clock gate's SCE to scan_en, macro gates included), in our build folder, it shifted every
chain without a mismatch and still failed with exit status 2::

    SCAN PASS: 16 chains, 1334 shifts
    make: *** [tools/tools.mk:110: build/checks/scan_fault/scan_shift.pass] Error 1

with 3,546 lines "clocked without an access" from the macro model in its log. On the placed and routed
netlists of release 1.5 it passes with no macro model line.

``make mutants-copy`` writes a copy of the macro model with the period written as a number in the bench's
1 ns unit, and a copy of the configuration that names it, and runs sign-off's mutant check on them. It
fails when either line is not found, when the check does not print ``PASS  mutants``, or when sign-off
fails to run. Given the clock gate's model in place of the macro model, it stopped before sign-off::

    mutants copy: the model's period line is not found
    make: *** [Makefile:351: build/mutants_fault/mutants.pass] Error 1

Release 1.6
-----------

Sign-off's own mutant check runs on the locked macro model, whose period is now a variable, so the run
of that check on a model copy (``make mutants-copy``) is gone from ``make signoff`` and CI. The own checks
are the other 26, and all passed in the closing run F35.
