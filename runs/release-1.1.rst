Release 1.1
===========

Release 1.1 is a power-recovery release of ``dmr_top``: the same outline, pins, supply taps and
function as release 1.0, with clean-signal tracking power within its budget and two faults of release
1.0 corrected. Its design is that of commit ``5b738f9``, at which the RTL is frozen; the commits after it
change documents, run records and the layout picture only. Release 1.0 rebuilds from commit ``d5f6b11``
(design of ``f87845c``, record Release 1.0). Neither release depends on a tag.

What changed
------------

=================================================  ====================================================
change                                             reason
=================================================  ====================================================
trellis decoder stores on a store gate             196 level-2 gates on a tree that ran in every cycle,
(``9612517``)                                      for registers that load in steps 2, 5 and 9
equalizer histories on a store gate                77 history gates on the eq tree in every cycle
(``9612517``)
RRC products added straight into the               144 product and level registers loaded in six
accumulators (``d6c8aad``)                         cycles of 11, lookups turning in idle cycles
history write data held outside its loads          495 history flops at 1.9 to 2.5 uW each in tracking,
(``6e65f8c``)                                      their inputs following the read multiplexers
PN511 and PN63 in the order of A/53 (``fed43a5``)  they came out reversed, so a station's field sync
                                                   would not match the training reference (row U1)
SRAM clock gates held in the edge at which the     a core reset in a BIST march, or random states
core reset asserts and in the edge at which        before the first reset, clocked a macro while
bist_active changes (``dac3681``, ``5b738f9``)     A_BIST_EN changed (row U2)
=================================================  ====================================================

The first four reasons come from the power breakdown of release 1.0 (record Clock gates that synthesis
did not infer, section Store domains for release 1.1). The plan took those changes before the RTL, and
two reviews of it added rows H1 to H8 and J1 to J5 to the design review. ``make gating-proof`` proves
that no store register changes while its unit's request is low, and ``make store-equivalence`` that both
units equal release 1.0 with each store clock tied to its unit clock. The last two are faults that
release 1.0 had too. The unit bench of ``tcm_sync``, written from A/53, found the first; the first
closing run F10 of release 1.1 on ``098ade9`` passed sign-off with it. Sign-off's netlist runs of F12
found the second (record Closing runs, sections F10 and F12). The locked testbench passed unchanged
throughout.

CI runs the unit benches of the release with ``make units``: ``dmr_top`` for core resets in a BIST march,
``rs_dec``, ``tcm_enc``, ``tcm_sync`` and ``trellis_bytes``.

Release run
-----------

``make signoff SIGNOFF_ONLY=--record`` of ``5b738f9`` from a clean clone, with the locked limits beside
it and an empty build folder (run F13, record Closing runs), 63 minutes::

    SIGNOFF PASS dmr_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    ...
    own checks  14 passed, 0 pending, 0 failed
    RESULT PASS

The lock was compared (``PASS lock 3 of 3 items``), and ``signoff/pending`` is empty.

=================  ==========================================================================  =======
check              result                                                                      state
=================  ==========================================================================  =======
scan shift         16 chains, 1,326 shifts, 0 mismatches                                       pass
unknowns           25 control outputs known in all 4,000 samples after reset                   pass
memory BIST        mbist and mbist_fail pass on the routed netlist, 10,252 cycles              pass
gating share       98.2% of 10,005 flops behind a gate                                         pass
power              idle 11.3%, tracking 47.0% of 28.57 mW, every pin annotated                 pass
clock tree         port registers at most 2.715 ns (slow), 1.149 ns (fast), spread 0.012 ns    pass
outline            die 3,280,127 um2, core as frozen, 51.8% utilization, pins on their sides   pass
views              LEF, three timing models, netlist and SPEF against the routed block         pass
=================  ==========================================================================  =======

The power and BIST excerpts are in the record Own checks, section Closing run F13.

Release bars
------------

``signoff run signoff/dmr_top.toml --release`` on the same clone and build after F13 (run F14),
19 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    ...
    PASS  mutants      2 of 2 items passed, 787 s
    PASS  drc          3 of 3 items passed, 796 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  rtl          7 of 7 items passed, 915 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 237 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmr_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared F14's figures with those that F13 wrote to runs/signoff.csv and found them
equal within its tolerances.

Against release 1.0
-------------------

=============================  ==============================  ==============================
figure                         1.0 (F7)                        1.1 (F13, F14)
=============================  ==============================  ==============================
tracking, idle                 52.0%, 10.2% of 31.87 mW        47.0%, 11.3% of 28.57 mW
setup, hold (sign-off)         +1.045 ns, +0.074 ns            +1.034 ns, +0.086 ns
port registers, slow           2.552 to 2.643 ns (clk)         2.582 to 2.606 ns (clk)
IR drop at sign-off's power    0.32% at 28.9 mW                0.280% at 26.3 mW
IR drop at 1.25 x full load    -                               0.38% (scaled)
utilization                    52.1%                           51.8%
coverage, mutants              95.8/94.4%, 27/30 and 16/20     95.8/94.4%, 27/30 and 16/20
=============================  ==============================  ==============================

The first closing run F10 of release 1.1, on ``098ade9``, also passed sign-off and every own check, with
tracking at 46.5%. Its design still had both faults of the table above, so it is not the release.

Not met and not run
-------------------

- Every target of the specification is met.
- Sign-off's mutant draw leaves the same seven survivors as before (record Mutant survivors). Unit
  benches now catch three of them, and the gating proof a fourth; the other three change no port.
- The timing models still ask up to 41 ps more hold on three AXI valid inputs than flat timing (dmr_top
  interface, section Hand-off views).
- Scan is checked in shift only, macro power is an estimate, and ``make store-equivalence`` needs the
  commit of release 1.0 in the clone, so CI does not run it.
- Power-up from random flop states is covered by sign-off's four netlist starts and our probe of 200
  more, not by a proof.
