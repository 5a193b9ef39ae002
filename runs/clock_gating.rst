Clock gates that synthesis did not infer
========================================

The first power run on the routed design found clean-signal tracking at 94.3% of full-load
standard-cell power, against a limit of 50%, and only 2.6% of the flops behind a level-2 gate.
Synthesis had reported why::

    SEQ-011 module dmr_top: 11 clock gates for 48 bits, of which 48 keep a multiplexer;
            no gate for 12 bits in small sets and 456 with a late or untimed enable

Every other register enable kept its multiplexer. A small test case showed the cause. Synthesis
does not apply case analysis, so it saw ``rst_n`` reach every clear pin through the reset bypass mux
of ``reset_sync``, and ``rst_n`` carries a maximum-delay exception. A register behind a clear that an
exception covers keeps its enable multiplexer. With the bypass mux removed, or without the exception,
the same test case got its gates.

Fix
---

Synthesis now reads its own ``constraints/synth.sdc``: the functional mode without the bounds on the
asynchronous inputs, which moved to ``constraints/async_inputs.sdc`` for the sign-off modes. The
resets keep a zero input delay, a one-period budget to their synchronizers.

Before and after
----------------

Synthesis at ``DFE_TAPS = 64`` (commits ``3ca810b`` and ``c280abf``), and the power check on the
routed netlist of each (typical corner, placement parasitics, steady window of each workload run):

==============================  ==============  ==============
figure                          before          after
==============================  ==============  ==============
clock gates inferred            11 (48 bits)    1,848 (8,598 bits)
synthesized cells               60,674          43,237
flops behind a level-2 gate     2.6%            84.7%
flops behind any gate           95.1%           96.7%
full load, standard cells       79.2 mW         45.0 mW
clean-signal tracking           94.3%           63.9%
idle                            7.4%            10.3%
==============================  ==============  ==============

With 96 taps the gated design has 48,105 cells, so ``DFE_TAPS = 64`` stays nearest the planned size.

Gates split at the fanout limit
-------------------------------

Tracking still missed its limit after that fix, at 66.9% of full load on the routed design of ``b78d638``
with sign-off's typical SPEF. A breakdown of that run by cell shows where the clock power goes
(tracking, mW):

==========================================================  ======  =====
part                                                        cells   mW
==========================================================  ======  =====
tree from the root and the level-1 gates to the gates       947     13.2
level-2 gates' clock pins                                   1,884   4.0
sixteen-times root buffer behind each level-2 gate          1,869   1.8
registers                                                   10,150  9.7
other logic                                                 -       3.8
==========================================================  ======  =====

Synthesis had split each enable group at the gate's fanout limit of eight, so 395 enables needed 1,848
gates of four or five flops each. Every one of those gates is a sink of the tree below an open level-1
gate, and that tree runs in every cycle whatever the enables do. The tree builder also put a
``sg13g2_buf_16`` behind every gate.

Two changes followed:

- synthesis weighs power (``tools/``), which gives one gate to a whole enable group and leaves the
  tree behind it to layout: 732 gates for 8,756 bits
- the tree uses buffers of up to eight times drive, with a ``sg13g2_buf_8`` at each root

Each step was judged on the routed design with placement parasitics, with fresh workload activity:

===================================  =========  ============  =============
figure                               before     power weight  smaller buffers
===================================  =========  ============  =============
full load, standard cells (mW)       45.0       36.4          35.1
clean-signal tracking (mW)           28.7       22.1          21.0
clock network in tracking (mW)       15.0       8.6           7.5
tracking share of full load          63.9%      60.7%         59.7%
===================================  =========  ============  =============

The first column is the routed netlist of ``c280abf``. Setup slack after routing, from the route stage's
log, was +0.931 ns with the power weight and +1.090 ns with the smaller buffers.

The frozen design (flow of ``7c8c7bb``, core 2,269.44 x 1,409.94 um) gives 36.2 mW at full load and
22.0 mW in tracking with sign-off's typical SPEF, or 60.7%, and idle 4.6 mW (12.8%).

Two more tries were not kept. A dump of the full-load workload as synthesis's activity, in place of
random port activity, left the equalizer's update registers ungated, which tracking would then clock
for nothing (537 level-1-only flops in the equalizer against 341). Neither setting gates ``ctrl_regs``
and ``ctrl_axi``, 401 flops that take 1.5 mW in every workload.

Open
----

Tracking misses its limit by 10.7 points. With the typical SPEF, registers and logic alone take 26.4 mW
at full load and 13.3 mW in tracking, 50.3%, so the limit cannot be met by the clock network alone.
What runs in tracking as it must is the equalizer's filter (3.1 mW), the RRC (1.8 mW), the trellis
decoder (1.2 mW) and the clock tree of every open unit (8.8 mW in all, of which about 2.8 mW is below
the level-1 gates of deint, rs, intlv and tcm, which work on one byte in 44 cycles).

The next steps, in order of gain:

- level-1 enables that follow each byte-rate unit's work, not frame lock alone
- gates for the control registers, whose counters and configuration run in every cycle
- fewer registers clocked in every cycle in the equalizer's filter pipeline

Gating for the tracking budget
------------------------------

Both budgets are shares of full load, so a milliwatt saved only in tracking gains about 2.8 points, one
saved in every workload about 1.1 points, and one saved only at full load makes both shares worse. We
began from a breakdown of the routed design of the frozen RTL by unit and by level-1 clock domain
(``scripts/power_cells.tcl`` and ``scripts/power_breakdown.py``, typical corner, the flow's own SPEF,
fresh activity of all three workloads). Tree and logic cells count to the units of the registers they
reach first. mW, full load / tracking:

===========  ==============  ==============  =================================================
unit         before          after           what changed
===========  ==============  ==============  =================================================
eq           21.69 / 7.55    22.05 / 6.85    update path behind its own gate, operand held
trellis      2.90 / 2.88     3.06 / 3.03     nothing
rrc          3.02 / 3.02     2.98 / 2.98     nothing
ctrl_regs    2.00 / 1.99     0.11 / 0.11     three gates with their own enables
tcm          1.58 / 1.58     0.97 / 0.97     level-1 enable from the unit's active, open 52%
rs           1.29 / 1.16     0.49 / 0.30     level-1 enable from active, open 20 to 27%
intlv        1.17 / 1.17     0.26 / 0.26     level-1 enable from active, open 16%
deint        1.01 / 1.01     0.23 / 0.23     level-1 enable from active, open 16%
root tree    3.44 / 3.44     1.55 / 1.55     ctrl_regs left the root
===========  ==============  ==============  =================================================

"Before" is the frozen RTL (``015e106``), "after" the RTL of ``1f757a4`` with the port register strips;
both from the flow of their commit. What runs in tracking without being needed there was the
byte-rate units' clock (they work on one byte in 44 cycles), the control registers' clock, and the
feed-forward update multipliers, which toggled with the filter operands although no update was due.
The equalizer's filter, the trellis decoder and the RRC run in every cycle in both workloads by their
schedule, and together with the clock trees behind their gates they are 13 mW of the 16.6 mW of
tracking after the changes.

Three attempts, each judged on the routed design (the flow takes three minutes to GDS, so we judged at
routing rather than at placement) with fresh activity of all three workloads:

1. Control registers and the equalizer's update path. ctrl_regs got three explicit gates, the
   update registers a level-1 gate that a freeze closes, and the feed-forward update multiplier a
   sample operand held at zero while no update is due. The operand needed a keep on its net, because
   synthesis moved the zeroing behind the multiplier and left it toggling (0.50 mW in tracking
   before and after that first try).
2. Level-1 enables that follow the byte-rate units' work. deint, rs, intlv and tcm drive an active
   output that the gate takes straight, and ``make gating-proof`` proves for each unit that nothing
   changes while it is low.
3. The clock tree. (a) The 13 level-1 gates of the RTL placed in a row at the clock pin, so that the
   always-running trunk ends there. (b) A looser skew bound for the tree builder, 0.5 ns. (c) A leaf
   slew aim of 170 ps instead of the library's 84 ps.

==========================================  =========  ========  ======  ======  =========  =========
run                                         full mW    track mW  track   idle    setup ns   hold ns
==========================================  =========  ========  ======  ======  =========  =========
frozen RTL                                  36.50      22.19     60.8%   12.8%   +1.029     +0.101
1, first try (operand not kept)             35.47      20.87     58.8%   9.0%    +1.035     +0.100
1                                           34.91      19.67     56.3%   8.4%    +0.828     +0.100
1 with the port register strips             34.94      19.49     55.8%   8.4%    +0.883     +0.100
1 and 2                                     32.02      16.60     51.9%   8.7%    +1.154     +0.100
1 and 2, update gate fix (G1)               31.96      16.69     52.2%   9.2%    +0.982     +0.100
3a, gates at the clock pin                  32.07      16.62     51.8%   8.3%    +0.781     +0.101
3b, skew bound 0.5 ns                       -          -         -       -       +1.154     +0.100
3c, leaf slew 170 ps                        31.63      16.47     52.1%   9.1%    +0.991     +0.100
closing run F7 (``f87845c``)                31.87      16.57     52.0%   10.2%   +0.905     +0.100
==========================================  =========  ========  ======  ======  =========  =========

Setup and hold are the route stage's figures after repair (slow corner, fast corner). The power of
the closing run F7 was read with its sign-off run's typical SPEF, the others with the flow's own; F7's
sign-off slack is +1.045 ns and +0.074 ns. 3b built the
same tree as the bound of 0.15 ns (2,453 buffers, 14 levels, same slacks), so its power was not measured. The same RTL
moves by about 0.3 points between layouts, as the port strips' row shows.

Attempt 3 did not gain. With the gates at the pin, the trunk still reaches the 51 flops that stay on
the root clock (fe_if, gate_ctrl, the reset synchronizers, the control registers' step and request
flops and timebase), and the tree builder pads their branch to the latency of the deepest gated tree:
93 buffers at up to 14 levels, 0.8 mW in every workload. The skew bound did not change the tree,
because the builder balances gated branches against the rest in any case. A slower leaf slew made the
tree deeper and longer (2,603 buffers, 373 mm of wire against 353), since the fanout limit of eight
still sets the leaf count. 3a and 3c stay out of the flow.

The budget is missed by about two points. What limits it is the clock and pipeline of the units that
run in every cycle in both workloads: the equalizer's filter pipeline (341 registers clocked in every
cycle and the tree behind its gate, 3.2 mW), the trellis decoder (its stages 1 to 9 fill ten of every
eleven cycles, 3.0 mW) and the RRC (3.0 mW), and the balanced tree's padding to the root flops. A
further step would change that architecture: fewer, wider filter lanes that idle in part of each
symbol, or a shallower tree with the equalizer's lanes placed together.

Store domains for release 1.1
-----------------------------

Release 1.0 left tracking at 52.0% of full load. Both budgets are shares of full load, so from there
50% takes about 1.3 mW saved in every workload and 48.5% about 2.2 mW. We broke the routed design of
release 1.0 (flow of ``d5f6b11``, the flow's own SPEF, fresh activity of all three workloads) down by
unit, by level-1 domain and by class, with ``scripts/power_cells.tcl`` and
``scripts/power_breakdown.py``. On that layout tracking takes 16.71 of 32.09 mW (52.1%).

Tracking by class, mW (left: release 1.0; right: attempt 2 below):

=================================================  =======  =========
class                                              1.0      attempt 2
=================================================  =======  =========
registers behind a level-2 gate                    4.05     2.48
logic                                              3.44     3.17
tree from a level-1 gate to its sinks              2.91     2.22
registers clocked in every cycle of their window   2.64     2.38
tree above the level-1 gates                       1.26     1.19
tree behind the level-2 gates                      0.80     0.63
level-2 gates' clock pins                          0.79     0.45
registers on the root clock                        0.63     0.63
=================================================  =======  =========

Tracking and full load by level-1 domain, mW:

======================  ==============  ==============
domain                  1.0             attempt 2
======================  ==============  ==============
eq                      5.51 / 4.29     3.84 / 2.81
eq histories            -               0.48 / 0.43
eq update path          8.87 / 0.02     8.98 / 0.03
trellis                 2.74 / 2.73     0.81 / 0.80
trellis stores          -               0.85 / 0.85
rrc                     2.18 / 2.18     1.18 / 1.18
root clock and trunk    1.95 / 1.94     1.84 / 1.84
tcm                     0.84 / 0.84     0.92 / 0.92
logic, all domains      8.58 / 3.45     8.16 / 3.18
======================  ==============  ==============

What ran in tracking without being needed there:

- the trellis decoder's store side: 196 level-2 gates, 175 of them over four flops or fewer (the
  reorder buffer, the per-stream labels and path flags) and twelve over the per-stream metrics and
  survivors, all on a tree that ran in every cycle, while they load in steps 2, 5 and 9 of the 11
- the equalizer's 77 history gates on the eq tree in every cycle, although each history word loads at
  most once a symbol
- the 495 history flops' data inputs, which followed the lane read multiplexers in every cycle: 1.9 to
  2.5 uW a flop, 1.04 mW in all, in a flop that is clocked once in 11 symbols
- the RRC's product and level registers, 144 flops loaded in six cycles of 11, and its table lookups,
  which also turned in the five idle cycles

The equalizer's filter pipeline (321 flops clocked in every cycle, with its multipliers and the tree
behind its gate) and the trunk are needed in tracking as they are.

Attempts, each judged on the routed design with fresh activity of all three workloads and the flow's
own SPEF:

1. Store domains and the RRC. trellis_dec and eq_top each get a second level-1 gate for their store
   side, enabled by the unit's own request (``store_active``, ``history_active``) within the unit's
   window, and the RRC adds its table products straight into the lane accumulators. The review of the
   plan (design review rows H1 to H8) found that the history window needed the coefficient read term,
   and the RRC's lookups now see the value 0 outside the six steps; the second row has both.
2. History write data held at zero outside its load strobes, on top of attempt 1.

==========================================  =========  ========  ======  ======  =========  =========
run                                         full mW    track mW  track   idle    setup ns   hold ns
==========================================  =========  ========  ======  ======  =========  =========
release 1.0 (flow of ``d5f6b11``)           32.09      16.71     52.1%   10.3%   +0.905     +0.100
1, store domains and RRC                    30.30      14.87     49.1%   11.6%   +1.001     +0.102
1, with the review's fixes                  30.32      15.00     49.5%   11.9%   +1.090     +0.101
2, history write data held                  28.48      13.27     46.6%   10.6%   +0.890     +0.100
closing run F10 (``098ade9``)               28.27      13.15     46.5%   10.6%   +0.890     +0.100
run F12 (``db3b683``), A/53 sequences       28.76      13.37     46.5%   10.5%   +0.934     +0.101
closing run F13 (``5b738f9``)               28.57      13.44     47.0%   11.3%   +0.990     +0.101
==========================================  =========  ========  ======  ======  =========  =========

Setup and hold are the route stage's figures after repair (slow corner, fast corner). In attempt 1 the
tree above the level-1 gates grew from 1.31 to 1.59 mW with two more gates to reach, and idle rose to
11.6%; on attempt 2's layout it was 1.21 mW again, so the change is the tree builder's, not the
design's. The clock network in tracking moved from 5.15 to 5.23 mW between the two layouts of
attempt 1 with nothing but the review's fixes between them, which is the scale of layout noise here.
Attempt 2 leaves 3.4 points of margin to the budget on the flow's parasitics. The closing run F10 built
the same layout byte for byte from a clean clone, and with its sign-off run's typical SPEF tracking takes
46.5% and idle 10.6% (record Closing runs, section F10; its sign-off slack is +0.913 ns and +0.057 ns),
which leaves 3.5 points of margin. A third attempt was not needed.

The store sides are checked by two proofs, of which CI runs the first. ``make gating-proof``
proves that no store register of ``trellis_dec`` (1,805 bits on ``clk_store``) or ``eq_top`` (528 bits
on ``clk_hist``, at the top level's filter size) changes while its request is low; it failed on copies of
the RTL with the ``stage[9]`` term dropped from the trellis store request and with the fix term dropped
from the history request. ``make store-equivalence`` proves both units equal to release 1.0 (``d5f6b11``)
with each store clock tied to its unit clock: 11,438 compare points in ``eq_top`` and 3,104 in
``trellis_dec``. It failed with the write-back mask on the transfer strobe and with the known history
flag without its precode term. Since the field sync sequences changed (row U1), both sides take the
package of the revised design; rerun on ``5b738f9`` it passed, and without the shared package ``eq_top``
failed on 1 of 11,438 points, the slicer's reference level register (``u_slice.ref_positive``).

Two fixes followed F10 (design review rows U1 and U2): the field sync sequences in A/53 order and the
SRAM clock gate holds. Neither touches a clock that runs in tracking, and the closing run F13 of release
1.1 measures 47.0% in tracking and 11.3% idle (record Closing runs, section F13), 3.0 points inside
the budget. Its clock network takes 0.22 mW more than F10's in every workload with a deeper tree, and
idle moved from 10.6% to 11.3% with it.
