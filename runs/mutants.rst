Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26
and 14 of them. On the frozen RTL with the bench of ``46d9b68`` it caught 28 and 16 (``signoff run
signoff/dmr_top.toml --only bench,coverage,mutants``, 6 min). The same run passed all 11 bench runs in
47 s and measured 95.8% of lines and 94.6% of branches.

===========================  ===========  ===========
bench                        all          control
===========================  ===========  ===========
``3faf8e6``                  28 of 30     15 of 20
``46d9b68``                  28 of 30     16 of 20
``1f757a4``, gated RTL       27 of 30     15 of 20
with ``gate_edges``          27 of 30     15 of 20
``f87845c``, closing run F7  27 of 30     16 of 20
``6e65f8c``, store domains   27 of 30     16 of 20
``5b738f9``, release 1.1     27 of 30     16 of 20
release 1.2, patched copy    27 of 30     15 of 20
release 1.4, both patches    27 of 30     15 of 20
===========================  ===========  ===========

The rows from ``1f757a4`` on are runs on the RTL with the new clock gates, first with the bench as it
was, then with the run ``gate_edges`` and the relock counter check, and last the closing run F7 on the
final RTL, whose draw the table below follows. F7's survivors are 6, 23 and 31 over all modules and 92,
101, 103 and 111 in control logic. 23, 101, 103 and 111 are the earlier 22, 100, 102 and 110 under new
numbers, because the gated RTL changed the draw. Survivor 31 is new with the gates: ``rs_chien.sv:100``,
``last_delayed`` stuck at 0 in the Chien search's clock request. No port changes with it in any run, but
``make gating-proof`` fails on it (``register u_chien.last_delayed changes``, run on a copy of the RTL
with the mutant applied by hand), so the proof is the better test for it. The mutant of the 44-cycle hold
after a freeze (``eq_top.sv:113``, a survivor of the runs on ``1f757a4``) is gone with the hold.

The store domains of release 1.1 changed the draw again (``signoff run signoff/dmr_top.toml --only
lock,design,bench,coverage,mutants`` on the RTL of ``6e65f8c`` with the locked bench, 8.5 min). Its
survivors are the same seven mutations under new numbers: 7, 22 and 31 over all modules (the earlier
6, 23 and 31) and 92, 102, 104 and 112 in control logic (the earlier 92, 101, 103 and 111). The table
below keeps the numbers of F7. No mutation survives that the bench caught before. The closing run F13
on ``5b738f9`` drew the same seven under the same numbers as ``6e65f8c``; 104 and 112 now sit one line
lower (``mbist.sv:83``, ``rs_dec.sv:129``), where the new ports moved them.

Each survivor below was applied by hand to a copy of the RTL and run through every bench run. For 6 and
22 we also compared every ``uc_sample``, ``fe_error``, AXI read value and BIST result of the mutated
design with the clean one, cycle by cycle, in all 11 runs (the simulator, registers starting at 0).
Nothing differed.

======  ========  ===================================================  ==================================================
mutant  draw      change                                               why no run catches it
======  ========  ===================================================  ==================================================
6       all       ``trellis_bytes.sv:95``, ``phase_now[0]`` stuck at   The first byte of each stream after lock loses
                  1 in ``phase_now == 2'd2`` (``write_tracked``)       its top dibit, which changes bytes 2 to 11 of the
                                                                       lock field. They sit on deinterleaver branches 2
                                                                       to 11, the longest ones, and leave it 8,331 to
                                                                       10,194 bytes later, about 41 segments or 378,000
                                                                       cycles after the lock field sync. Only then
                                                                       could RS_CORRECTED see them. A run ends 70,000
                                                                       cycles after that field sync.
23      all       ``tcm_sync.sv:99``, ``PN63[index[5:0]]`` inverted    It changes only the output's own field sync
                                                                       segment, which comes 52 segments (476,000 cycles)
                                                                       after the output start.
31      all       ``rs_chien.sv:100``, ``last_delayed`` stuck at 0 in  The unit's clock can stop while ``last_delayed``
                  the search's clock request (``active``)              is still to change. No port changed in any run,
                                                                       and we have not traced how late it clears.
                                                                       ``make gating-proof`` fails on it.
92      control   ``eq_slice.sv:192``, ``slot_slice`` inverted         ``slice_known`` then differs only in the cycle of
                                                                       slot 5, and its readers sample it at slots 1 and
                                                                       2, so no port can change.
101     control   ``tcm_enc.sv:190``, ``field_end`` loaded in every    Its inputs change only at ``stage[1]`` or on lock
                  cycle                                                loss, and a lock loss clears the export first, so
                                                                       the outputs stay the same.
103     control   ``mbist.sv:82``, background cleared in idle          Idle is left only through the branch that clears
                  without ``mbist_en``                                 the background in both versions.
111     control   ``rs_dec.sv:128``, ``nonzero`` stuck at 1            A power-saving skip: a clean codeword runs through
                                                                       the key equation and the search, finds no root and
                                                                       corrects nothing. The deadline assertion held.
======  ========  ===================================================  ==================================================

Survivors 6 and 23 would need runs of about 410,000 and 530,000 cycles, more than the 100,000 that
the bench allows. 92, 101, 103 and 111 change no port as far as we can see, and 31 is caught by the
gating proof, but sign-off's proof did not finish on them, so they count as survivors.

Unit benches
------------

Three survivors now have unit benches under ``tests/units/`` that catch them (``make units``). They
count for our own checks, not in sign-off's draw, which runs the top-level bench only. Each bench was
written from the specification and ATSC A/53, and each mutation was applied by hand to a copy of the
RTL of ``fed43a5`` and run through the unit's bench:

======  ===================  ===================================================================
mutant  bench                first lines of the failing run
======  ===================  ===================================================================
6       ``trellis_bytes``    ``ERROR at cycle 9873: byte 0 data 0x25, expected 0x65``, and the
                             first byte of 9 more streams after the first lock and of 9 after the
                             second (29 checks failed)
23      ``tcm_sync``         ``ERROR at cycle 23978: sync_positive 0, expected 1 at segment 0
                             symbol 515 parity 1``, 756 checks failed (every PN63 position of
                             four field sync segments)
111     ``rs_dec``           ``ERROR at cycle 13913: busy high with no decode due (last byte at
                             cycle 13905, clean codeword)``, then ``active`` high 17 cycles after
                             the last event with no decode due, 562 checks failed
======  ===================  ===================================================================

Each bench also failed on a second bad input (``trellis_bytes``: the second dibit written into bits 3
and 2, 51,484 checks; ``tcm_sync``: the precode index one too high, 48 checks; ``rs_dec``: the Chien
search started only below 10 errors, 85 checks), and the ``tcm_sync`` bench stops at its own check of
the listed A/53 bits when one of them is wrong.

The ``tcm_sync`` bench builds PN511 and PN63 from the first bits that A/53 lists and the generator
polynomials, not from the package. On the package of release 1.0 and of ``098ade9`` it failed at
symbol 5 of the field sync segment: the sequences came out in the reverse of the standard's order.
The top-level bench takes its field sync from the same package, so it could not see this. The
package was corrected in ``fed43a5`` (design review row U1).

What the unit benches leave open:

- ``tcm_sync``: with ``load_level`` always one cycle after ``load_index`` and the inputs held, as
  ``tcm_enc`` drives them, neither register enable changes a port. Only the bench's case with loose
  inputs sees them.
- ``trellis_bytes``: dropping the ``!armed`` term of ``clear_pending`` changes only the length of the
  clear request, which the plan does not give, so the bench passes with it. The gating proof covers
  the term. A ``release_slot`` in the first cycle without lock would still release a byte, because the
  read enable does not look at ``frame_lock``. ``trellis_dec`` never drives that case, and the bench
  does not test it.
- ``rs_dec``: the plan does not specify ``busy``, and ``dmr_top`` does not use it. The bench holds it
  to the RTL's own rule with 8 cycles of margin. The slowest decode took exactly the plan's budget of
  671 cycles from the last byte, with nothing to spare. The field wrap of the byte index (64,584) and
  the BIST path were not run.
- 31, 92, 101 and 103 have no unit bench. 31 fails the gating proof, and the other three change no
  port of their unit under the inputs that the design gives it.

Equalizer model
---------------

Mutant 95 (``eq_dfe_lane.sv:139``, write enable of DFE tap 38 inverted) survived until the bench
had a bit-exact model of the equalizer. The tap then holds its neighbour's update instead of its own,
which under adaptation is a plausible small value. The model now follows every symbol of a run and
gives the slicer error, the decision history, all 96 coefficients and MSE. The bench compares:

- ``fe_error`` on every symbol with ``fe_error_valid``, in every run with traffic, up to the dropped
  sample in ``relock`` and up to the core reset in ``reset_core``,
- all 96 coefficients over AXI at the end of ``workload_full``, ``workload_track``, ``lock_odd``,
  ``no_preload`` and ``uncorrectable``, and after the lock in ``relock``,
- MSE at the reads that the runs already made.

A readback word must equal the model's value at some time in its read window, widened by one symbol
on each side. The model writes the trellis decoder's decision back into the history with the sent
level. That holds where the decoder has two known steps of the stream behind the symbol. On a
stream's first steps after lock it starts from equal metrics and can keep a wrong slicer decision.
``no_preload`` pushes 16 inner symbols across a slicer threshold, from 100 symbols after the lock
field sync on, and the decoder corrects all of them. Moved one symbol period earlier or later in
the model, the write-back makes ``no_preload`` fail on 80 and 88 symbols, so the run checks its
timing.

With mutant 95 applied by hand, four runs fail (Verilator, the sign-off simulator):

==================  ========================  ================================  ===========================
run                 first ``fe_error``        ``fe_error`` symbols that differ  coefficients that differ
                    mismatch
==================  ========================  ================================  ===========================
``workload_full``   cycle 21,805, slot 1,978  989 of 7,028                      95 of 96
``lock_odd``        cycle 21,805, slot 1,978  738 of 3,846                      95 of 96
``no_preload``      cycle 21,805, slot 1,978  725 of 3,482                      96 of 96
``relock``          cycle 19,066, slot 1,729  751 of 2,796                      95 of 96
==================  ========================  ================================  ===========================

The first mismatch comes within ten symbols of the first ``fe_error_valid``, at segment lock,
because the mutated tap has been wrong since the first updates. From ``workload_full``::

     fe_error mismatch 1 at cycle 21805: sample slot 1978 (input symbol 10 of its segment): expected -1, got -2
   ERROR cycle 98215: end of run: 95 coefficients differ from the equalizer model
   ERROR cycle 99000: fe_error differs from the equalizer model on 989 of 7028 symbols

The frozen runs and the clean channel of ``uncorrectable`` pass with the mutant, since every update
is held or 0 there. Sign-off's run caught it in ``lock_odd``.

Mutant 4 (bit 2 of a DFE coefficient update inverted) survived run F4. Since ``3faf8e6`` the
clean-channel check of ``uncorrectable`` catches it, and now the equalizer model does too, in
``lock_odd``.

Because the new checks follow the equalizer from its first sample, we also ran sign-off's netlist
runs with this bench (``signoff run signoff/dmr_top.toml --only gatesim``, 2.3 min). All 11 runs
passed on the synthesized netlist from three random starts and from all ones. The routed netlist was
not built for that run, so its half of the check did not run.

Clock gating cases
------------------

The equalizer's update path, the control register groups and the byte-rate units now have gates of
their own. We added the run ``gate_edges`` and a counter check to ``relock`` for the cases where a
gate could lose an edge that the function needs.

``gate_edges`` has the channel of ``workload_full`` (multipath, noise of RMS 3) and adapts from
the first sample. It sets and clears CTRL.ADAPT_FREEZE eleven times, with the set on a different slot
of the symbol each time and the clear too:

=================  ==================================================================
freeze length      where
=================  ==================================================================
12, 22, 26, 30     before segment lock (cycles), the gate stays open
44 and 46 cycles   before segment lock, at the point where the gate closes
2,994 cycles       across segment lock, all 96 coefficients read back with the gate closed
1,406 cycles       during training on the lock field sync segment
16, 20, 92 cycles  on data after frame lock
=================  ==================================================================

The bench cannot read the CTRL register inside the design, because sign-off's bench rules forbid it.
It pins each write instead. AWVALID and WVALID go up two edges ahead of an idle port, the handshake
falls on a chosen aclk edge, and the bench fails if READY is not there. The register then changes 4
clk edges after the handshake, and the equalizer model takes the freeze from that edge. Both numbers
come from the RTL, and the model one edge early or late fails (below). An error
enters the updates only if ADAPT_FREEZE is clear at the edge that takes it (end of slot 1 for the
feed-forward taps, slot 2 for the feedback taps). Each tap's write also needs it clear at its own
edge. The run compares ``fe_error`` on all 7,028 symbols with ``fe_error_valid``, all 96
coefficients with the gate closed and at the end, and MSE at the end.

The same run gives five codewords after lock a single byte error. Codewords 261, 263 and 264 have it
at byte 206, and 262 and 265 at byte 0. Every other codeword is clean. A codeword is counted about
1,150 cycles after its last byte reaches the input, and the next one comes a segment later. The
bench reads RS_CORRECTED and RS_UNCORRECTABLE 4,576 cycles after each last byte and expects exactly
1 to 5 and 0.

In ``relock`` the last byte of codeword 261 reaches the input 1,056 cycles before the dropped
sample. The lock loss cuts that codeword in the decoder. The counters were cleared just before, and
the relock's first codeword has not yet got its last byte when they are read after the new output
start. Both must read 0. The run did not read them before.

Results (Verilator and the simulator, four-state, registers from 0):

- all 12 runs pass in both (``make sim``)
- ``signoff run signoff/dmr_top.toml --only bench,coverage,mutants``: bench 16 of 16 items in
  67 s, 95.8% of lines and 94.4% of branches, mutants 27 of 30 and 15 of 20 in 410 s

Each new check was seen to fail on a bad input, in copies of the bench or RTL in the build folder:

==========================================================  ==========  ============================================
bad input                                                   run         what failed
==========================================================  ==========  ============================================
model freeze one edge late                                  gate_edges  ``fe_error`` from cycle 21,860, all 96
                                                                        coefficients with the gate closed
model freeze one edge early                                 gate_edges  ``fe_error`` from cycle 21,739, all 96
                                                                        coefficients with the gate closed
model without the freezes                                   gate_edges  ``fe_error`` from cycle 21,739, all 96
                                                                        coefficients with the gate closed
Chien search never finds position 206                       gate_edges  RS_CORRECTED 0 for 1, RS_UNCORRECTABLE 1
                                                                        (also ``workload_full``)
Chien search never finds position 0                         gate_edges  RS_CORRECTED 1 for 2 after codeword 262
decoder not cancelled by the fall of frame_lock (rs_dec)    relock      RS_CORRECTED 10 for 0
==========================================================  ==========  ============================================

From the run with the model one edge late::

     fe_error mismatch 1 at cycle 21860: sample slot 1983 (input symbol 15 of its segment): expected -2, got -3
   ERROR cycle 23019: gate closed: FFE coefficient 0 reads 0x3fea29 at cycle 21025, the model has 0x3fe9d7
   ERROR cycle 23019: gate closed: 96 coefficients differ from the equalizer model

A freeze of 10 cycles does not match the model. That length needs the clear's AW and W up while
the set's response is still pending, so that the second handshake falls on the aclk edge after the
first response. If the freeze ends just before a slot-2 edge, the feedback error taken before the
freeze stays valid. The two writes after the clear then use the level operand that each feedback
lane has held since the freeze began (``level_en`` is ``!adapt_freeze``). That level belongs to the lane's
tap 9. We confirmed this with a copy of the model that uses that level for those two writes. It then
matches bit for bit, and the affected taps are 10, 11, 21, 22, 32, 33, 43, 44, 54 and 55. The plan
says that nothing stale is written when adaptation resumes, so this is an RTL question. A 10-cycle freeze that
spans the slot-2 edge but not the slot-1 edge matches the model. Neither is in ``gate_edges``, which
would fail on the first. Every freeze of 11 cycles or more spans a slot-2 edge,
which clears the flag. All freezes in the run are 12 cycles or longer.

Not covered:

- Bytes 0 and 206 of the codewords decoded in a run never reach the output within 100,000 cycles.
  Byte 206 of codewords 261 to 266 sits on interleaver branches 49 to 44, and byte 0 on 51 to 46,
  about that many segments late. Their correction is seen only through RS_CORRECTED. The output
  check covers the bytes of those codewords on branches 0 to 5.
- With ``syndrome_done`` taken out of the rs clock request, every run still passes. The zero check
  then waits for the next byte's edge, 44 cycles later, and the counts and output stay the same.
- The netlist runs (``--only gatesim``) were not repeated with this bench.

Release 1.2
-----------

The patched copy of release 1.2 (RTL and bench of ``eco/quality_mute.patch``) changes the draw again
(``signoff run signoff/dmr_top_eco.toml --only coverage,mutants``, before the closing run): 27 of 30
and 15 of 20, against bars of 26 and 14. Its survivors are 7, 22 and 31 over all modules and 90, 93,
103, 105 and 113 in control logic. Survivor 90 is new with the patch: ``ctrl_regs.sv``, bit 7 of the
quality mute's run count stuck at 0, which only a run limit of 128 or more reaches, and the top-level
runs reach about six codeword results. We applied each of five survivors by hand to a copy of the
patched RTL and ran the unit bench named below in Verilator; each failed:

=========  ================================================  ==================  ==========================================
survivor   change                                            unit bench          first failure
=========  ================================================  ==================  ==========================================
7          ``trellis_bytes.sv:97``, phase_now[0] stuck at 1  ``trellis_bytes``   byte 0 data 0x25, expected 0x65
22         ``tcm_sync.sv:99``, PN63 bit inverted             ``tcm_sync``        sync_positive 0, expected 1 at segment 0
                                                                                 symbol 515 parity 1
90         ``ctrl_regs.sv``, run_count[7] read as 0          ``ctrl_regs``       31,821 of 73,749 cycles differ from the
                                                                                 reference (N = 254 and 255 never set)
103        ``tcm_enc.sv:194``, field_end condition at 1      ``tcm_enc``         mismatch_inc 12 at output segment 262
                                                                                 symbol 100, not at a field end
113        ``rs_dec.sv:131``, nonzero stuck at 1             ``rs_dec``          busy high with no decode due (clean
                                                                                 codeword)
=========  ================================================  ==================  ==========================================

Survivor 31 is the Chien search's clock request of release 1.1, which ``make gating-proof`` catches as
before. Survivors 93 (``eq_slice.sv:192``, the slice slot condition inverted) and 105 (``mbist.sv:83``,
the background's enable stuck at 1) were not applied by hand for this release.

Release 1.4
-----------

The copy with both patches (release 1.4's closing run F25) draws the same mutants under the same numbers
and leaves the same survivors: 7, 22 and 31 over all modules and 90, 93, 103, 105 and 113 in control
logic, 27 of 30 and 15 of 20. No mutant fell on the new lines of ``ctrl_regs.sv``. The unit bench of
ctrl_regs is seen failing on four hand-made faults of QUALITY_SEEN (the bit reading the mute alone, a
clear that wins over a holding mute, a clear that is ignored, the bit stuck at 0), and the second of them
is the sign-off fault ``tests/faults/quality_seen_clear_wins.patch``, which only the unit bench catches.
The survivors were not applied by hand again for this release.

Release 1.5
-----------

Sign-off's mutant check does not run on release 1.5: it writes the locked macro model's period, a time
literal, into the box file that it reads the RTL with, and that reader has no time literals
(``signoff/pending``). ``make mutants-copy`` runs the same check on a copy of the model and the
configuration with the period written as 8.4459 in the bench's 1 ns unit. In the closing run F33 it
caught 26 of 30 and 15 of 20, against bars of 26 and 14. The survivors are 6, 7, 22 and 31 over all
modules and 90, 93, 104, 106 and 114 in control logic. All but 6 are the survivors of release 1.4 under
new numbers (the same lines of ``trellis_bytes``, ``tcm_sync``, ``rs_chien``, ``ctrl_regs``,
``eq_slice``, ``tcm_enc``, ``mbist`` and ``rs_dec``).

Survivor 6 is new: ``clock_gate.sv:9``, the history gate's enable stuck at 1 at the cell's GATE pin, so
the history clock runs at every edge. No history register changes then, since each loads on its own
strobe, so no output shows it, and the proof that would replace it did not finish. The ``eq_gap`` unit
bench now checks that the history clock pulses only at edges whose enable was high. Applied by hand to a
copy of the RTL (the gate's enable tied to 1 in ``dmr_top``), it failed from edge 50 on::

    ERROR at edge 50: 64 taps: history clock pulse with its gate enable low
    ERROR at edge 50: 160 taps: history clock pulse with its gate enable low

with 205,340 failed checks. The other survivors were not applied by hand again for this release.

Release 1.6
-----------

Sign-off's own mutant check now runs on the locked macro model, so we ran it as it stands
(``signoff run signoff/dmr_top.toml -j 4 --only mutants``). On ``9b1a085`` it caught 25 of 30 over all
modules, one short of the bar of 26, and 16 of 20 in control logic (bar 14), in 486 s. The survivors
were 6, 7, 9, 22 and 31 over all modules and 90, 93, 104 and 113 in control logic. 7 and 22 are the
``trellis_bytes`` and ``tcm_sync`` mutations of the earlier releases. Both change the design only more
than 40 segments after the lock field sync, and every run ended at 99,000 cycles.

``tests/bench/late_checks.patch`` is applied to the bench copy after ``quality.patch``. It runs
``gate_edges`` to 550,000 cycles, a segment past the output's field sync segment, and adds three checks
to it:

- RS_CORRECTED and RS_UNCORRECTABLE read exactly against the model once codeword 310 is counted.
  Bytes 2 to 11 of the lock field are byte 0 of codewords 301 to 310, and every codeword after the five
  with single errors is clean, so the counters must still read 5 and 0.
- Every uc sample of the output's field sync segment is compared with the model, and the run fails
  unless all 1,664 of them were.
- The model's levels for that segment are held to the specification's Framing, with PN511 and PN63
  built from the bits that A/53 lists and their generators, not from the package that the RTL uses.
  The segment comes out during segment 54 of the lock field, so it carries that field's parity.

The other runs keep their length and the 100,000-cycle watchdog. ``gate_edges`` alone takes 4.2 s
instead of 0.7 s, and the bench's simulation time in sign-off rose from 4.8 s to 8.0 s.

The mutant check on the tree of ``7176fda`` caught 27 of 30 and 16 of 20 in 474 s, with survivors 6, 9
and 31 over all modules and 90, 93, 104 and 113 in control logic. It caught 7 and 22 in ``gate_edges``.
``make check`` on the same tree passed lock, design, bench, coverage (97.3% of lines and 96.0% of
branches) and mutants (27 of 30 and 16 of 20) in 5 min. We applied 7 and 22 by hand to copies of the
RTL and ran ``gate_edges`` in Verilator:

======  ============================================  ===================================================
mutant  change                                        failing lines
======  ============================================  ===================================================
7       ``trellis_bytes.sv:97``, ``phase_now[0]``     ``ERROR cycle 504425: AXI: register 0x010 reads
        stuck at 1 in ``phase_now == 2'd2``           0x0000000e, expected 0x00000005``, the read after
                                                      codeword 310 (9 extra corrections)
22      ``tcm_sync.sv:99``, ``PN63[index[5:0]]``      ``uc mismatch 1 at cycle 530724: output segment 0
        inverted                                      (data segment -1) symbol 515 sample B: expected
                                                      120, got 117`` and ``ERROR cycle 550000: uc: 419
                                                      of 91063 samples differ from the model``
======  ============================================  ===================================================

Each new check also failed on a bad input in a copy of the bench. With the parity of the Framing
check inverted, 63 levels differed (``output field sync symbol 578: the model expects level 5, the
specification gives -5``). With the run ended at 530,000 cycles, inside the field sync segment, only
900 samples were compared (``uc: 900 samples of the output's field sync segment compared, expected
1664``).

We see no port test for the three survivors over all modules:

- 6 forces the history gate open. Every history register loads on its own strobe, so only the
  ``eq_gap`` unit bench sees it.
- 9 keeps the MBIST unit's clock running. A run starts once ``mbist_request_last`` has the request too,
  which is the same edge whether the gate was open or shut. As far as we traced it, the registers that
  then differ in idle (``enabled_last`` and the compare pipeline) reach no port before that start.
- 31 drops ``last_delayed`` from the Chien search's clock request. It is high only while the decoder
  is in its search state, which holds the unit clock open by itself, also across a cancel.

Not checked: the netlist runs (``--only gatesim``) were not repeated, and ``gate_edges`` now has 5.6
times as many cycles there. The hand-applied runs kept the RTL's assertions, which sign-off's
mutants do not have.
