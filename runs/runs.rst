Runs
====

One row a run that decided something. Slack is at the slow corner (setup) and the fast corner (hold),
from the run's own report: estimated wires up to the clock tree trials, global routes for R1, sign-off's
extraction from R2 on. Area counts standard cells without fill; the 13 macros add 589,021 um2. DRC counts
the router's markers, and from R3 on also the kit's KLayout deck.

===  ==================================  ========  ======  =========  ========  ===  ======  ==========
run  stage reached                       WNS (ns)  TNS     hold (ns)  overflow  DRC  cells   area (um2)
===  ==================================  ========  ======  =========  ========  ===  ======  ==========
P1   detailed placement, 96 taps         +0.466    0       n/a        not run   -    76,231  -
P2   detailed placement, 64 taps         +0.335    0       +0.020     not run   -    68,207  1,161,172
C1   clock tree on P1, balanced          +0.056    0       -0.324     not run   -    -       -
C2   clock tree on P1, SRAMs early       -0.640    -0.706  -0.540     not run   -    -       -
C3   clock tree on P1, SRAM gates moved  -0.066    -0.121  -0.324     not run   -    -       -
C4   clock tree on P1, SRAM branches     -0.071    -0.130  -0.324     not run   -    -       -
R1   detailed route on P1                +0.654    0       +0.100     0         0    78,862  1,339,428
R2   GDS on P2, sign-off in part (S1)    +1.169    0       +0.088     0         0    70,671  1,211,107
R3   GDS on P2, A_CLK buffers (F1)       +0.969    0       +0.093     0         0    69,817  1,195,140
R4   GDS on P3, with clock gates (F2)    +0.964    0       +0.087     0         0    54,941  1,183,388
R5   GDS on P4, chains re-stitched (F3)  +0.440    0       +0.088     0         0    53,894  1,175,210
R6   GDS on P5, frozen core (F4, F5)     +0.944    0       +0.076     0         0    51,489  1,072,359
T1   P5 with a west region for eq        +0.030    0       +0.100     7,393     -    -       -
R7   GDS on P5, port register strips     +0.993    0       +0.061     0         0    51,778  1,073,508
T2   P6 with level-1 gates at the pin    +0.781    0       +0.101     -         -    -       -
T3   P6 with a leaf slew of 170 ps       +0.991    0       +0.100     -         -    -       -
R8   GDS on P6, gated RTL (F6)           +0.840    0       +0.084     0         0    52,272  1,071,995
R9   GDS on P7, closing run (F7)         +1.045    0       +0.074     0         0    51,950  1,077,055
T4   store domains and RRC               +1.001    0       +0.102     -         -    -       -
T5   T4 with the review's fixes          +1.090    0       +0.101     -         -    -       -
R10  GDS on P8, closing run 1.1 (F10)    +0.913    0       +0.057     0         0    51,609  1,059,791
R11  GDS on P9, A/53 sequences (F12)     +1.029    0       +0.089     0         0    52,103  1,071,378
R12  GDS on P10, closing run 1.1 (F13)   +1.034    0       +0.086     0         0    52,464  1,068,203
T6   ECO 1 on R12, sign-off in part      +1.034    0       +0.086     0         0    52,734  1,071,568
R13  ECO 1 on R12, make signoff (F15)    +1.034    0       +0.086     0         0    52,734  1,071,568
R14  ECO 1 on R12, closing 1.2 (F16)     +1.034    0       +0.086     0         0    52,734  1,071,568
R15  R12 again, release 1.1 alone (F18)  +1.034    0       +0.086     0         0    52,464  1,068,203
T7   spares of 24 cells on R14, placed   -         -       -          -         -    54,102  1,093,907
T8   spares of 26 cells on R14, routed   +1.027    0       +0.086     0         0    54,216  1,095,355
R16  spares on R14, closing 1.3 (F19)    +1.027    0       +0.086     0         0    54,216  1,095,355
R17  R14 again, release 1.2 alone (F21)  +1.034    0       +0.086     0         0    52,734  1,071,568
R18  R12 again, release 1.1 alone (F22)  +1.034    0       +0.086     0         0    52,464  1,068,203
T9   metal fix on R16, logic checks      -         -       -          -         -    54,216  1,095,355
T10  T9 with the nets mended             -         -       -          -         -    54,216  1,095,355
T11  T10, make signoff (F23)             +1.027    0       +0.086     0         0    54,216  1,095,355
R19  fix with buf_4 leaf, clean (F24)    +1.027    0       +0.086     0         0    54,216  1,095,355
R20  R19 again, closing 1.4 (F25)        +1.027    0       +0.086     0         0    54,216  1,095,355
R21  R16 again, release 1.3 alone (F27)  +1.027    0       +0.086     0         0    54,216  1,095,355
T12  R20, frozen check keeps clock tree  -         -       -          -         -    54,216  1,095,355
T13  R20, mask list and its faults       -         -       -          -         -    54,216  1,095,355
R22  R20 again, hand-off of 1.4 (F28)    +1.027    0       +0.086     0         0    54,216  1,095,355
T14  S1 placed, square outline           +0.379    0       -0.085     not run   -    49,299  1,024,546
T15  S1 routed with spares, in part      +0.931    0       +0.069     0         -    53,025  1,088,689
R23  T15, make signoff of S1 (F30)       +0.931    0       +0.069     0         0    53,025  1,088,689
T16  T15 with aclk aimed early, in part  +0.871    0       +0.060     0         -    -       -
R24  T16, closing run of S1 (F31)        +0.871    0       +0.060     0         0    52,958  1,091,783
T17  release 1.5 RTL, make signoff       +1.014    0       +0.076     0         0    53,211  1,092,416
T18  T17 with a power-up hold, in part   -         -       -          -         -    -       -
T19  T18's hold in our build, in part    +0.945    0       +0.082     -         -    53,373  1,092,991
R25  T19, closing run of 1.5 (F33)       +0.945    0       +0.082     0         0    53,373  1,092,991
T20  release 1.6 RTL, make signoff       +1.169    0       +0.082     0         0    53,628  1,096,504
R26  T20's layout, closing 1.6 (F35)     +1.169    0       +0.082     0         0    53,628  1,096,504
===  ==================================  ========  ======  =========  ========  ===  ======  ==========

The setup ends that bound C1 to C4 are the level-1 gates' SCE pins, which the layout SDC times from
scan_en at half the period and sign-off never does. P3 is the netlist after synthesis was given its
own SDC and inferred about 1,850 clock gates (43,224 cells). P4 is P3 with every scan chain ending on
a flop with a functional reset. P5 is the frozen RTL synthesized with a weight on power (41,470 cells,
732 clock gates), placed in the frozen core of 2,269.44 x 1,409.94 um. T1 held fe_if and the equalizer
west of x = 1,150 um and stopped in global routing: its overflow column gives the nets that had to
cross the region's edge, against 3,604 tracks (slack from the tree stage's log).
R7 is P5 with the port registers of the ``fe_*``, ``uc_*`` and ``s_axi_*`` groups held in strips along
their edges. Its slack comes from a sign-off run of the slack, clocks and electrical checks alone, and its
DRC column counts the router's markers, because the KLayout deck was not run.

P6 is the RTL with the new clock gates for the tracking budget (``4d9632a``: control register gates,
the equalizer's update-path gate, the byte-rate units' clock requests), with the port register strips.
P7 adds the feedback level operand fix (``7140f96``), the last RTL change. T2 and T3 are two of the
clock tree attempts of ``clock_gating.rst``, on the RTL of ``1f757a4`` (P6 before the update gate
fix). Their slack comes from the route stage's log; they gained no power, and their overflow and DRC
were not read. R8 and R9 are the trial and the closing
``make signoff`` of ``closing.rst``.

T4 and T5 are attempt 1 for release 1.1 in ``clock_gating.rst`` (store domains and the RRC lanes, then
with the review's fixes), slack from the route stage's log. P8 is the RTL frozen at ``6e65f8c``, attempt
2 (history write data held), whose flow gave R10's layout byte for byte. R10 is the first closing
``make signoff`` of release 1.1.

P9 is the RTL with PN511 and PN63 in A/53 order (``fed43a5``), and R11 its ``make signoff`` F12, which
failed sign-off's netlist runs from one random start (record Closing runs, section F12). P10 adds the
SRAM clock gate holds of ``dac3681`` and ``5b738f9``, and R12 is the closing ``make signoff`` F13 of
release 1.1 on it.

T6, R13 and R14 are the ECO of release 1.2 (the quality mute) on the routed database of R12, recorded in
``eco-1.rst``. T6 ran every layout, logic and timing check of sign-off and failed the extraction on 63
nets whose new names read as bus bits. R13 is ``make signoff`` F15, which failed the frozen placement on
one buffer that repair had moved and one view check. R14 is the closing ``make signoff`` F16 of release
1.2, with 408 cells added, 138 removed and none of release 1.1 moved. R15 is ``make signoff RELEASE=1.1``
(F18) of ``8772ea9`` in our own build folder, whose layout of release 1.1 equals F13's: SIGNOFF PASS
with the record compared, and all 14 own checks passing.

T7, T8 and R16 are the spare cells of release 1.3 on the routed database of R14, recorded in
``spare-cells.rst``. T7 placed clusters of 24 cells and ran sign-off's structure, frozen, equiv and rtl
checks on the placed DEF; T8 routed clusters of 26 cells, the mix after the review, and ran the layout,
timing, structure and frozen checks (its DRC column counts the router's markers only). R16 is the
closing ``make signoff`` F19 of release 1.3, whose layout equals T8's: 1,482 cells added, none of release
1.2 moved, setup 7 ps lower than R14. R17 and R18 are ``make signoff RELEASE=1.2`` (F21) and
``RELEASE=1.1`` (F22) of ``b996098`` in our own build folder, whose layouts of releases 1.1 and 1.2 equal
F13's and F16's: both SIGNOFF PASS, with the record compared and all 26 and 14 own checks passing on the
own checks as changed for the spares.

T9 to T11, R19 and R20 are the metal-only fix of release 1.4 on the routed database of R16, recorded in
``metal-fix.rst``. T9 ran sign-off's structure, crossings, frozen, equiv and rtl checks on the first
layout, and equiv failed on rd_data[9], whose new term had been built from nets that a faulty simulation
took for the STATUS decode. T10 passed those checks with the nets mended. T11 is ``make signoff`` F23 on
that layout, with the new flop on a copy of the counter gate: every sign-off check passed but record, and
our clock tree check, run on it alone, failed by 0.52 ns (review row M1). R19 is ``make signoff
SIGNOFF_ONLY=--record`` F24 of the corrected fix in a clean clone, in which size, equiv and gatesim could
not run because make did not build the copy's synthesized netlist. R20 is the closing run F25 of
``e9bc900`` on the same clone: SIGNOFF PASS, 0 cells added, removed, moved or resized, 23 nets rerouted.
R21 is ``make signoff RELEASE=1.3`` (F27) of ``a1f7fdd`` in our own build folder, whose spare layout
equals F19's: SIGNOFF PASS with the record compared, and all 26 own checks passing on the own checks as
changed for spares in use.

T12, T13 and R22 complete release 1.4's hand-off, recorded in ``release-1.4.rst``. T12 ran sign-off's
frozen check alone with the clock tree kept: without exceptions it failed on exactly the spare buffer
that became a leaf and the spare flop behind it, and with those two excepted it passed. T13 wrote the
changed-mask list in our build folder and saw it fail on a moved filler cell and on a missing GDS. R22 is
the closing run F28 of ``a3d37e5`` in a clean clone: it rebuilt the four routed DEFs of releases 1.1 to 1.4
byte for byte and ended SIGNOFF PASS with all 27 own checks passing, the mask list among them.

T14 to T16 and R23 are the square derivative S1, recorded in ``square.rst``. T14 placed it (hold is at
ideal clocks there), and T15 ran the whole layout with the spare clusters, on which sign-off's physical and
timing checks all passed (DRC and LVS not run). R23 is ``make signoff RELEASE=S1`` (F30) of ``881d6c7`` in
a clean clone: SIGNOFF PASS, but our clock tree check failed with aclk's port registers 25 ps over 2.9 ns.
T16 aimed aclk 0.15 ns earlier at the tree stage and passed that check and sign-off's timing checks.
R24 is the closing run F31 of S1, ``make signoff RELEASE=S1 SIGNOFF_ONLY=--record`` of ``ec8c9ba`` in a
clean clone: SIGNOFF PASS with all 26 own checks passing; its release bars F32 passed (31 passed, record
22 of 22), and ``make seen`` on that clone rebuilt the routed DEFs of releases 1.1 to 1.4 byte for byte.

T17 to T19 and R25 are release 1.5, recorded in ``release-1.5.rst``. T17 is ``make signoff`` of
``3ebbc33`` in our own build folder, the RTL with the six mends laid out anew with the spare clusters:
every check passed but mutants, which sign-off could not run on the locked macro model, gatesim, which
failed from two random starts at the first clk edge, and record, which compared with release 1.1's
rows; all 26 own checks passed. T18 tried two power-up holds of the SRAM clock gates in a second
worktree, with sign-off's crossing, structure, gatesim and equivalence checks: rst_n straight into the
hold failed the crossing check, and rst_n through a synchronizer failed it on a chain end until the
stitch kept such flops off chain ends. T19 ran the crossing, structure, gatesim, equivalence, rtl and
slack checks on that layout in our build folder, and all passed. R25 is the closing run F33 of
``b4a550a``, ``make signoff SIGNOFF_ONLY=--record`` in a clean clone: SIGNOFF OPEN with mutants the one
open check (a ``tool:`` row), and all 27 own checks passing, the mutant check on a copy of the model
among them. Its release bars F34 on the same clone failed on mutants alone, with the record compared
(22 of 22).

T20 and R26 are release 1.6, recorded in ``release-1.6.rst``. T20 is ``make signoff`` of ``9b1a085`` in
our own build folder, the RTL with the three mends laid out anew with the spare clusters: every check
passed but mutants, which caught 25 of 30 over all modules against a bar of 26, and record, which
compared with release 1.5's rows; all 26 own checks passed. R26 is the closing run F35 of ``4dd1b86``,
``make signoff SIGNOFF_ONLY=--record`` in a clean clone, with the bench copy's late checks: SIGNOFF PASS
and all 26 own checks passing, on the same layout as T20.

Records:

- ``placement_trial.rst``: the first placements, the size lever and the outline.
- ``clock_tree.rst``: C1 to C4, how the SRAM clocks come early and aclk meets clk.
- ``routing.rst``: R1 to R6, the routed layouts and their sign-off runs.
- ``clock_gating.rst``: clock gates, the tree behind them and the workload power.
- ``own_checks.rst``: scan shift, unknowns after reset, BIST, gating share, power and clock skew.
- ``mutants.rst``: the mutants that no bench run catches, and why.
- ``port_registers.rst``: R7, how the port registers are found and held near their pins.
- ``views.rst``: the checks of the hand-off views.
- ``closing.rst``: R8 and R9, the trial and the closing ``make signoff`` of 1.0, and R10 to R12, those of 1.1.
- ``release-1.0.rst``: the release run of 1.0.
- ``release-1.1.rst``: the release run of 1.1.
- ``eco-1.rst``: T6, R13 and R14, the ECO of release 1.2.
- ``release-1.2.rst``: the release run of 1.2.
- ``spare-cells.rst``: T7, T8 and R16, the spare cells of release 1.3.
- ``release-1.3.rst``: the release run of 1.3.
- ``metal-fix.rst``: T9 to T11, R19 and R20, the metal-only fix of release 1.4.
- ``release-1.4.rst``: the release run of 1.4.
- ``square.rst``: T14 to T16 and R23, the layout of the square derivative S1.
- ``release-s1.rst``: the closing run of S1 (R24) and its figures beside release 1.4's.
- ``release-1.5.rst``: T17 to T19 and R25, the mends and new layout of release 1.5.
- ``release-1.6.rst``: T20 and R26, the mends and new layout of release 1.6.
