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

Open
----

Tracking still misses its limit. Of the 28.7 mW that remain in tracking, 15.0 mW is the clock network
(buffers and the 1,875 gates' clock pins, which toggle whether their gate is open or not), 3.4 mW the
equalizer's filter datapath and 1.7 mW each the trellis decoder and the RRC, all of which run in
tracking as they must. The next steps are fewer, larger level-2 groups near their registers, and a
clock tree built below the level-1 gates rather than above the level-2 ones.
