Release 1.0
===========

Release 1.0 hands ``dmr_top`` to chip integration from the tag ``v1.0``. The design of the release is
that of commit ``f87845c``; the commits after it up to the tag change documents and run records
only (``git diff --stat f87845c v1.0`` lists README.md, doc/, runs/, signoff/pending and
tools/README.rst).

Release run
-----------

``make signoff SIGNOFF_ONLY=--record`` of ``f87845c`` from a clean clone with an empty build folder
(run F7, record Closing runs), 55 minutes. It builds the layout to GDS and the hand-off views, runs the
whole sign-off, then our own checks and the view checks on the routed design with that run's
parasitics::

    SIGNOFF PASS dmr_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    ...
    own checks  13 passed, 1 pending, 0 failed
    RESULT PASS

The lock check reads N/A in the clone, which has no locked limits beside it; ``signoff lock`` in the
working tree passes (``LOCK PASS``, 0 of 1 locked files changed). Every figure in the README was
compared with this run's reports and own-check reports when the README was written.

Own checks of the release run
-----------------------------

=================  ==========================================================================  =======
check              result                                                                      state
=================  ==========================================================================  =======
scan shift         16 chains, 1,346 shifts, 0 mismatches                                       pass
unknowns           25 control outputs known in all 4,000 samples after reset                   pass
memory BIST        mbist and mbist_fail pass on the routed netlist, 10,252 cycles              pass
gating share       98.2% of 10,155 flops behind a gate                                         pass
power              idle 10.2%, tracking 52.0% of 31.87 mW, every pin annotated                 pending
clock tree         port registers at most 2.643 ns (slow), 1.111 ns (fast), spread 0.051 ns    pass
outline            die 3,280,127 um2, core as frozen, 52.1% utilization, pins on their sides   pass
views              LEF, three timing models, netlist and SPEF against the routed block         pass
=================  ==========================================================================  =======

The power and BIST excerpts are in the record Own checks, section Closing run F7.

Views built
-----------

``build/dmr_top/views/``: the abstract LEF, the timing models of the slow, typical and fast corners
(one session each), the netlist without fill, the SDC of the functional mode and one SPEF, all from the
routed database that the GDS comes from (``build/dmr_top/final.gds``). Nothing built is committed.

Release bars
------------

``signoff run signoff/dmr_top.toml --release`` on the same clone and build after F7 (run F8),
26 minutes (the lock line is shortened here, since the clone had no locked copy beside it)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    N/A   rebuilt      no [[rebuilt]] view is listed
    ...
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  mutants      2 of 2 items passed, 1520 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 56 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmr_top: 30 passed; not applicable: lock, frozen, rebuilt, levels

The release bars pass. The record check compared F8's figures with those that F7 wrote to
runs/signoff.csv and found them equal within its tolerances. The project's own pending row
(``power_tracking``) is outside the sign-off command's checks and did not enter its verdict; it is
the one target of the specification that the release does not meet.

Not met and not run
-------------------

- Clean-signal tracking power is 52.0% of full load against 50%, after three recorded attempts
  (record Clock gates that synthesis did not infer). It stands in ``signoff/pending``.
- Sign-off's mutant draw leaves seven survivors (record Mutant survivors); two of them need runs
  longer than the bench's 100,000 cycles.
- The timing models ask 16 to 40 ps more input hold on three AXI valid inputs than the routed block
  needs; the cause is not known (dmr_top interface, section Hand-off views).
- Scan is checked in shift only; no capture simulation and no pattern set were run.
- Macro power rests on the macro model and is an estimate.

The tag itself
--------------

``make signoff`` of the tag ``v1.0`` from a clean clone with an empty build folder (run F9, 55 minutes)
built the same routed DEF as F7 byte for byte and gave the same figures: ``SIGNOFF PASS dmr_top: 30
passed; not applicable: lock, frozen, rebuilt, levels``, with the record check comparing all 22 figures
against F7's, and ``own checks  13 passed, 1 pending, 0 failed``, ``RESULT PASS``, with the same power
report (tracking 52.0%, idle 10.2%). This section was added after the tag.
