Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26
and 14 of them. On the frozen RTL with the bench of ``46d9b68`` it caught 28 and 16 (``signoff run
signoff/dmr_top.toml --only bench,coverage,mutants``, 6 min). The same run passed all 11 bench runs in
47 s and measured 95.8% of lines and 94.6% of branches.

=======================  ===========  ===========
bench                    all          control
=======================  ===========  ===========
``3faf8e6``              28 of 30     15 of 20
``46d9b68``              28 of 30     16 of 20
=======================  ===========  ===========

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
22      all       ``tcm_sync.sv:99``, ``PN63[index[5:0]]`` inverted    It changes only the output's own field sync
                                                                       segment, which comes 52 segments (476,000 cycles)
                                                                       after the output start.
92      control   ``eq_slice.sv:192``, ``slot_slice`` inverted         ``slice_known`` then differs only in the cycle of
                                                                       slot 5, and its readers sample it at slots 1 and
                                                                       2, so no port can change.
100     control   ``tcm_enc.sv:189``, ``field_end`` loaded in every    Its inputs change only at ``stage[1]`` or on lock
                  cycle                                                loss, and a lock loss clears the export first, so
                                                                       the outputs stay the same.
102     control   ``mbist.sv:82``, background cleared in idle          Idle is left only through the branch that clears
                  without ``mbist_en``                                 the background in both versions.
110     control   ``rs_dec.sv:127``, ``nonzero`` stuck at 1            A power-saving skip: a clean codeword runs through
                                                                       the key equation and the search, finds no root and
                                                                       corrects nothing. The deadline assertion held.
======  ========  ===================================================  ==================================================

Survivors 6 and 22 would need runs of about 410,000 and 530,000 cycles, more than the 100,000 that
the bench allows. The other four change no port as far as we can see, but sign-off's proof did not
finish on them, so they count as survivors.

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
