Closing runs
============

``make signoff`` builds the layout, GDS and hand-off views, runs the sign-off command whole and then our
own checks and the view checks on the routed design with the parasitics that sign-off extracted. F6 was
a trial on the design with the new clock gates, F7 the closing run of release 1.0 from a clean checkout,
and F10 the first closing run of release 1.1. Two faults found after F10 changed the RTL (design review
rows U1 and U2): F12 failed on the second, and F13 is the closing run of release 1.1.

F6, trial
---------

Commit ``4d9632a``, in the working build folder, 69 minutes. Sign-off passed 29 checks and failed two::

    ERROR faults       2 of 3 items passed, 48 s
            error tcm_unmute_without_refill: patch exited with 1: 1 out of 1 hunk FAILED
    FAIL  record       20 of 22 items passed, 0 s
            fail excepted_endpoints: 13642, recorded as 13632 (within 0.02)
            fail power_mw: 28.701, recorded as 32.388 (within 0.648)
    SIGNOFF FAIL dmr_top (not signed off): 29 passed; failed: faults, record

Our own checks passed but for two, besides the tracking budget that stands in ``signoff/pending``::

    clock_skew_slow          FAIL     clk level 1: a register -0.364 ns from the mean 2.317 ns
    views_netlist            FAIL     instance ANTENNA_1 is only in build/dmr_top/views/dmr_top.v

- The planted fault ``tcm_unmute_without_refill`` no longer applied, because tcm_enc now computes
  ``muted_next`` for its clock request. The patch was rebuilt against the new text with the same bug,
  and the unit bench catches it again (``--only faults``, 3 of 3).
- The record check failed on figures that the new gates moved: sign-off's power falls from 32.4 to
  28.7 mW, and ten more endpoints fall under the exceptions, which we have not traced one by one. F7
  runs with ``--record``.
- The view check compared the hand-off netlist with sign-off's simulation netlist, which leaves out the
  antenna diode on the clk port that the router added. Diodes are now counted apart on both sides.
- Our clock check holds every register to 0.3 ns of its clock's mean. The new gates left the level-1
  domains' means between 2.105 ns (eq) and 2.589 ns (mbist) at the slow corner, registers from 1.953 to
  2.748 ns, where the frozen design's lay within 2.360 to 2.547 ns. Sign-off's slack passes in every
  mode and corner, and the port registers lie within 0.043 ns of their mean, so the rule's miss stands
  in ``signoff/pending`` with its figures. We have not found why the tree builder balances the new
  domains this far apart.

Between F6 and F7 the bench also gained eleven freezes of 10 cycles, and the feedback level operands now
follow while an update is pending under a freeze (the equalizer model showed stale levels after such a
freeze).

F6's sign-off figures: setup +0.840 ns (slow), hold +0.084 ns (fast), clock latency 2.235 ns, port skew
0.043 ns, clock slew 68 ps, IR drop 0.30% at 28.7 mW, 52,272 placed cells, 51.9% utilization, DRC 0,
coverage 95.8% of lines and 94.3% of branches, mutants 27 of 30 and 16 of 20.

F7, closing run
---------------

Commit ``f87845c`` from a clean clone, with an empty build folder:
``make signoff SIGNOFF_ONLY=--record``, 55 minutes for the flow, sign-off, own checks and view checks.
Sign-off's lock check found no locked limits beside the clone and reads N/A there; ``signoff lock`` in
the working tree passes. The last lines of the run::

    PASS  drc          3 of 3 items passed, 2675 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 38 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmr_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

    scan_shift               pass     SCAN PASS: 16 chains, 1346 shifts
    xprop                    pass     XPROP PASS: 25 control outputs known in all 4000 samples after reset
    bist_mbist               pass     BENCH PASS
    bist_mbist_fail          pass     BENCH PASS
    gating_share             pass     gating: 98.2% of 10155 flops behind at least one gate (target at least 90%)
    power                    pending  power_tracking: workload_track takes 52.0% of full-load power, over its budget of 50%
    clock_skew_slow          pass     CLOCK TREE PASS
    clock_skew_fast          pass     CLOCK TREE PASS
    outline                  pass     8 passed, 0 failed
    views_lef                pass     LEF PASS
    views_timing_model_slow  pass     TIMING MODEL PASS
    views_timing_model_typ   pass     TIMING MODEL PASS
    views_timing_model_fast  pass     TIMING MODEL PASS
    views_netlist            pass     NETLIST PASS

    own checks  13 passed, 1 pending, 0 failed
    RESULT PASS

=============================  ===============================  ===============================
figure                         F6 (``4d9632a``)                 F7 (``f87845c``)
=============================  ===============================  ===============================
setup, slow corner             +0.840 ns                        +1.045 ns
hold, fast corner              +0.084 ns                        +0.074 ns
clk registers, slow corner     1.953 to 2.748 ns                2.446 to 2.660 ns
port skew (sign-off)           0.043 ns                         0.073 ns
sign-off power, IR drop        28.7 mW, 0.30%                   28.9 mW, 0.32%
placed cells, utilization      52,272, 51.9%                    51,950, 52.1%
synthesized cells              41,633                           41,901
tracking, idle (own check)     52.4%, pending row               52.0%, 10.2%
=============================  ===============================  ===============================

The clock spread that failed our check in F6 is within 0.214 ns in F7. The two layouts differ by the
feedback level operand fix alone, so the tree builder's balancing of the level-1 domains depends on
the placement more than we expected; the check stays as it is and will show it if it recurs. Its
pending row was removed, since nothing fails under it.

F10, closing run of release 1.1
-------------------------------

Commit ``098ade9`` (RTL frozen at ``6e65f8c``) from a clean clone with the locked limits beside it and an
empty build folder: ``make signoff SIGNOFF_ONLY=--record``, 53 minutes for the flow, sign-off, own checks
and view checks. The lock is compared in this run. The last lines::

    PASS  drc          3 of 3 items passed, 2651 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 40 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmr_top: 30 passed; not applicable: frozen, rebuilt, levels, record

    scan_shift               pass     SCAN PASS: 16 chains, 1326 shifts
    xprop                    pass     XPROP PASS: 25 control outputs known in all 4000 samples after reset
    bist_mbist               pass     BENCH PASS
    bist_mbist_fail          pass     BENCH PASS
    gating_share             pass     gating: 98.2% of 10005 flops behind at least one gate (target at least 90%)
    power                    pass     POWER PASS
    clock_skew_slow          pass     CLOCK TREE PASS
    clock_skew_fast          pass     CLOCK TREE PASS
    outline                  pass     8 passed, 0 failed
    views_lef                pass     LEF PASS
    views_timing_model_slow  pass     TIMING MODEL PASS
    views_timing_model_typ   pass     TIMING MODEL PASS
    views_timing_model_fast  pass     TIMING MODEL PASS
    views_netlist            pass     NETLIST PASS

    own checks  14 passed, 0 pending, 0 failed
    RESULT PASS

The routed DEF is byte for byte that of attempt 2 in the working build folder (record Clock gates that
synthesis did not infer, section Store domains for release 1.1). The release bars F11 ran on the same
clone and build afterwards and emptied F10's sign-off folder, so the per-rail drop, the clock figures and
the worst paths below come from F11's reports of the same layout; its setup, hold, power and cell figures
equal F10's.

=============================  ===============================  ===============================
figure                         F7 (``f87845c``, release 1.0)    F10 (``098ade9``, release 1.1)
=============================  ===============================  ===============================
setup, slow corner             +1.045 ns                        +0.913 ns
hold, fast corner              +0.074 ns                        +0.057 ns
hold, slow corner              +0.269 ns                        +0.281 ns
clk registers, slow corner     2.446 to 2.660 ns                2.303 to 2.508 ns
port skew (sign-off)           0.073 ns                         0.046 ns
sign-off power, IR drop        28.9 mW, 0.32%                   25.9 mW, 0.29%
placed cells, utilization      51,950, 52.1%                    51,609, 51.5%
synthesized cells, registers   41,901, 10,155                   41,728, 10,005
tracking, idle (own check)     52.0%, 10.2% of 31.87 mW         46.5%, 10.6% of 28.27 mW
=============================  ===============================  ===============================

Setup and hold stay met in every mode and corner, with less margin than F7: the worst setup path moved
by 0.13 ns with the new layout, and the worst hold path (fast corner, ``u_intlv.address_byte[6]`` to
``u_rs.u_chien.evaluator_sum[2]``, between two byte-rate units that the release did not change) has 17 ps
less than F7's. The flow repairs hold to 0.100 ns on its own parasitics, and sign-off's extraction
reads the worst path at +0.057 ns. No path from or to a store side is among the paths that sign-off's
setup and hold reports list for the functional mode at the slow and fast corners.

Static IR drop at sign-off's power, 25.94 mW: 0.285% on VDD and 0.286% on VSS. The limit is 2% at 1.25
times the full-load power, and our full-load workload measures 28.27 mW, so that is 35.34 mW. The drop
of a static resistive grid scales with the current, so at 35.34 mW it is 0.285% x 35.34 / 25.94 =
0.39% on either rail; we scaled it and did not rerun the analysis at that power.

F12, field sync sequences in A/53 order
---------------------------------------

Commit ``db3b683`` (the package's PN511 and PN63 corrected in ``fed43a5``, review row U1) from a clean
clone with the locked limits beside it: ``make signoff SIGNOFF_ONLY=--record``, 64 minutes. Sign-off
failed one check::

    FAIL  gatesim      12 of 24 items passed, 1395 s
            fail final/test=workload_full: fails from seed1: %Error: RM_IHPSG13_1P_512x16_c2_bm_bist.sv:112:
            Assertion failed in dmr_tb.dut.u_u_deint.g_ram[5].u_ram.u_macro: ... access in the cycle before
            A_BIST_EN changed
    SIGNOFF FAIL dmr_top (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, record

    own checks  14 passed, 0 pending, 0 failed
    RESULT FAIL: the sign-off verdict is not PASS or OPEN

All twelve runs on the routed netlist failed from the first of the three random starts, at the third
clock edge, and passed from the other two and from all ones. The synthesized netlist passed from all
four. We rebuilt sign-off's netlist bench with a trace and a copy of the macro model that prints each
change of A_BIST_EN. At that edge the internal reset asserts for the first time, while bist_active,
random at power-up, loads 1 and is cleared by the reset in the same time step, and deint's macro 5 and
rs_dec's buffer are clocked with a functional A_MEN from random state. A reset in a running BIST march
does the same from legal states: the new unit bench ``dmr_top`` stopped on the macro model's check in
its first case (reset 300 cycles into a march) on this RTL.

The fix in ``dac3681`` closes every SRAM clock gate from the edge at which the core reset asserts until
it releases. Sign-off's netlist runs alone on its layout (``signoff run --only gatesim``) then failed
from the third random start at the second edge: bist_active rose from random mbist state in an edge that
clocked a functional access, with no reset involved. ``5b738f9`` also closes the gates in the edge at
which bist_active changes, which the BIST sequence itself never uses for an access. The same run then
passed 24 of 24.

Our own probe ran the netlist bench of each of these layouts on ``reset_axi`` from 40 further random
starts (seeds 1 to 40, the first 12 s of each run, about 17,000 cycles, enough for the reset and the
first lock):

=====================================  ====================  ========================================
layout                                 starts with an error  where
=====================================  ====================  ========================================
``db3b683`` (F12)                      2 of 40               seed 1 and 16, third edge (before and
                                                             after an A_BIST_EN change)
``dac3681``, reset hold                2 of 40               seeds 3 and 5, second edge
``5b738f9``, both holds                0 of 40               -
=====================================  ====================  ========================================

Seeds 41 to 200 on the layout of ``5b738f9`` gave no error either. The probe reuses sign-off's compiled
bench and is not a check of the project.

Apart from gatesim, F12's figures were: setup +1.029 ns and hold +0.089 ns (fast corner), 52,103 placed
cells, tracking 46.5% and idle 10.5% of 28.76 mW, IR drop 0.276% at 26.46 mW.


F13, closing run of release 1.1
-------------------------------

Commit ``5b738f9`` (RTL frozen there) from a clean clone with the locked limits beside it and an empty
build folder: ``make signoff SIGNOFF_ONLY=--record``, 63 minutes for the flow, sign-off, own checks and
view checks. The lock is compared in this run. The last lines::

    PASS  gatesim      24 of 24 items passed, 1502 s
    PASS  mutants      2 of 2 items passed, 1960 s
    PASS  drc          3 of 3 items passed, 2869 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 241 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmr_top: 30 passed; not applicable: frozen, rebuilt, levels, record

    own checks  14 passed, 0 pending, 0 failed
    RESULT PASS

Every own check and view check passed, as listed in the record Own checks, section Closing run F13. The
routed DEF is byte for byte that of ``make final`` on the same RTL in the working build folder, whose
netlist passed sign-off's netlist runs alone before F13 was started. The release bars F14 ran on the
same clone and build afterwards (record Release 1.1).

=============================  ===============================  ===============================
figure                         F10 (``098ade9``)                F13 (``5b738f9``, release 1.1)
=============================  ===============================  ===============================
setup, slow corner             +0.913 ns                        +1.034 ns
hold, fast corner              +0.057 ns                        +0.086 ns
hold, slow corner              +0.281 ns                        +0.276 ns
clk registers, slow corner     2.303 to 2.508 ns                2.539 to 2.731 ns
port skew (sign-off)           0.046 ns                         0.067 ns
sign-off power, IR drop        25.9 mW, 0.29%                   26.3 mW, 0.280%
placed cells, utilization      51,609, 51.5%                    52,464, 51.8%
synthesized cells, registers   41,728, 10,005                   41,654, 10,005
tracking, idle (own check)     46.5%, 10.6% of 28.27 mW         47.0%, 11.3% of 28.57 mW
=============================  ===============================  ===============================

The worst setup path runs from ``u_fe_if.slot[3]`` to a product register of the first feedback lane
(+1.034 ns, slow corner), and the worst hold path from the input ``s_axi_wdata[25]`` to
``u_ctrl_axi.wr_data[25]`` (+0.086 ns, fast corner, with the port's hold budget). The placed cell count
grew by 855 over F10, of which the synthesized netlist accounts for none (74 fewer cells): the clock tree
and the repairs of this layout added them, with utilization 0.3 points higher.

Static IR drop at sign-off's power, 26.26 mW: 0.271% on VDD and 0.280% on VSS (F14's report of the same
layout). The limit is 2% at 1.25 times the full-load power, and our full-load workload measures
28.57 mW, so that is 35.72 mW. The drop of a static resistive grid scales with the current, so at
35.72 mW it is 0.280% x 35.72 / 26.26 = 0.38% on the worse rail; we scaled it and did not rerun
the analysis at that power.

Sign-off's netlist runs start from three random flop states and all ones. Our probe on this layout from
200 further random starts is described in section F12.

Release 1.2
-----------

The closing runs of release 1.2, the trial F15 and the closing run F16 of the ECO's layout, are in the
record ECO 1, and the release bars F17 in the record Release 1.2.

Release 1.3
-----------

The closing run F19 of release 1.3, on the spare layout, is in the record Spare cells of release 1.3,
and the release bars F20 in the record Release 1.3.

Release 1.4
-----------

The closing run F25 of release 1.4, on the metal-only fix, is in the record Metal-only fix of release 1.4,
and the release bars F26 in the record Release 1.4.
