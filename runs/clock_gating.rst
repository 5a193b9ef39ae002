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

==========================================================  =====  =====
part                                                        cells  mW
==========================================================  =====  =====
tree from the root and the level-1 gates to the gates       947    13.2
level-2 gates' clock pins                                   1,884  4.0
sixteen-times root buffer behind each level-2 gate          1,869  1.8
registers                                                   10,150 9.7
other logic                                                 -      3.8
==========================================================  =====  =====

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
