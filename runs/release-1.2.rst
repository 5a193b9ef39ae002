Release 1.2
===========

Release 1.2 adds the quality mute to ``dmr_top`` (dmr_top interface, section Quality mute): a run of N
uncorrectable codewords mutes the output as CTRL.MUTE does, a run of N decoded codewords unmutes it, and
N = 0, the reset value, leaves the block as release 1.1. It is made as a functional ECO on the routed
database of release 1.1 (record ECO 1). Its design is release 1.1 (``5b738f9``) with
``eco/quality_mute.patch`` applied, and its layout is built by ``make eco`` from commit ``3a99b72``. The
commits after it change documents, run records, pictures and the ECO scripts' headers, and add an antenna
repair loop to the ECO's routing stage, which runs only on a violation and leaves F16's routed DEF as it
was. Release 1.1 signs off alone with ``make signoff RELEASE=1.1`` from the same commit, and release 1.0
rebuilds from ``d5f6b11``.

Beside ``make eco``, ``make eco-views`` writes the release's hand-off views, ``make eco-paths`` the worst
paths through the ECO's cells from those views and the parasitics of its sign-off run, and
``make eco-frozen`` the exceptions of the ECO configuration's [frozen] table from the edits, which are
committed.

What changed
------------

==============================================  ======================================================
change                                          reason
==============================================  ======================================================
QUALITY at 0x034, STATUS bit 8, the run count   the change request: a long run of uncorrectable
and the quality mute in ctrl_regs, the decoded  codewords under lock means that the equalizer has lost
toggle in rs_dec, the quality mute in the       the channel, and the repeater would send wrong bytes
output mute                                     on a clean waveform
QUALITY one word above the first free one       the testbench of release 1.1 writes 0x030 and expects
                                                0 back (design review row Q3)
the testbench's cases in six of its twelve      the change request's cases, each within 100,000 cycles
runs, a ctrl_regs unit bench, the decoded       (rows Q1 to Q7); a run limit of 255 needs millions of
toggle in the rs_dec unit bench                 cycles at the top
timing models with the inputs of a gate timed   the models of release 1.1 asked up to 40.6 ps more
one at a time                                   hold of the AXI valid inputs than the block needs
==============================================  ======================================================

The specification was written first and reviewed by a reviewer who had no part in it, with only the
requirements and the changed specification (rows Q1 to Q10); the text was then corrected and the bench
written from it. The RTL and scripts of release 1.1 did not change.

Release run
-----------

``make signoff SIGNOFF_ONLY=--record`` of ``3a99b72`` from a clean clone, with the locked limits beside
it and an empty build folder (run F16, record ECO 1), 56 minutes::

    SIGNOFF PASS dmr_top_eco: 31 passed; not applicable: rebuilt, levels, record
    ...
    own checks  26 passed, 0 pending, 0 failed
    RESULT PASS

The lock was compared (``0 of 7 locked files are missing or changed``), and ``signoff/pending`` is empty.

=================  ==========================================================================  =======
check              result                                                                      state
=================  ==========================================================================  =======
scan shift         16 chains, 1,360 shifts, 0 mismatches, the 19 new flops included            pass
unknowns           25 control outputs known in all 4,000 samples after reset                   pass
memory BIST        mbist and mbist_fail pass on the routed netlist, 10,252 cycles              pass
gating share       98.2% of 10,024 flops behind a gate                                         pass
workload power     idle 11.3%, tracking 47.0% of 28.58 mW                                      pass
clock tree         clk port registers 2.583 to 2.620 ns slow, 1.037 to 1.054 ns fast; aclk     pass
                   2.706 to 2.715 ns and 1.143 to 1.149 ns
outline            51.9% utilization, frozen core and die                                      pass
views              LEF, netlist and SPEF against the routed block; every figure of the three   pass
                   timing models within 2.0 ps of flat timing
locked testbench   the twelve runs of release 1.1's testbench on the ECO's netlist             pass
=================  ==========================================================================  =======

Release bars
------------

``signoff run signoff/dmr_top_eco.toml --release`` on the same clone and build after F16 (run F17), 25
minutes::

    PASS  frozen       7 of 7 items passed, 214 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmr_top_eco: 32 passed; not applicable: rebuilt, levels

F17 reproduced F16's figures: setup +1.034 ns, hold +0.086 ns, 408 cells added, 138 removed, none moved,
910 nets rerouted. Static IR drop was 0.270% on VDD (3.24 mV) and 0.280% on VSS (3.36 mV) at sign-off's
26.27 mW; scaled to 1.25 x 28.58 = 35.73 mW it is 0.38% on the worse rail, which we scaled and did not
rerun. Every port register lies within 0.067 ns of its clock's mean.

Open
----

- Bit 7 of the run count (mutant 90) and N above about 3 are reached only by the ctrl_regs unit bench,
  not by sign-off's bench, whose runs end after about six codeword results.
- After a clear the output still carries bytes of the last uncorrectable codewords for up to 52
  segments, because the interleaver spreads each codeword (row Q2); the run rule is the change
  request's.
- The new flops made chain 11 17 flops longer than the others (676 against 659).
- Release 1.1 alone still signs off from this checkout: ``make signoff RELEASE=1.1`` (run F18 of
  ``8772ea9``, our own build folder) ended SIGNOFF PASS dmr_top with all 14 own checks passing.
- What release 1.1 left open stays open: scan is checked in shift only, macro power is an estimate,
  the store-side equivalence is not in CI, power-up from random states rests on sign-off's four starts.
