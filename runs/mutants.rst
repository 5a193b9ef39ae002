Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26
and 14 of them. On the frozen RTL with the bench of ``3faf8e6`` it caught 28 and 15 (``signoff run
signoff/dmr_top.toml --only bench,coverage,mutants``, 6 min). Each survivor was applied by hand to a
copy of the RTL and run through every bench run.

======  ========  ===================================================  ==================================================
mutant  draw      change                                               why no run catches it
======  ========  ===================================================  ==================================================
6       all       ``trellis_bytes.sv:95``, ``phase_now[0]`` stuck at   It changes the first bytes that the trellis decoder
                  1 in ``phase_now == 2'd2`` (``write_tracked``)       delivers after lock. Those reach the output about
                                                                       52 segments after the output start, in a run of
                                                                       541,000 cycles, which caught it. Runs are held to
                                                                       100,000 cycles, so that run is not in the bench.
22      all       ``tcm_sync.sv:99``, ``PN63[index[5:0]]`` inverted    It changes the output's own field sync segment,
                                                                       which comes 476,000 cycles after the output start.
                                                                       The same 541,000-cycle run caught it.
92      control   ``eq_slice.sv:192``, ``slot_slice`` inverted         ``slice_known`` then differs only in the cycle of
                                                                       slot 5, and its readers sample it at slots 1 and
                                                                       2, so no port can change.
95      control   ``eq_dfe_lane.sv:139``, write enable of DFE tap 38   The tap holds its neighbour's update instead of
                  inverted                                             its own. In a clean channel both are 0, and under
                                                                       adaptation the copy is a plausible small tap.
                                                                       Only a bit-exact model of the LMS update would
                                                                       show it, and the bench has none.
100     control   ``tcm_enc.sv:189``, ``field_end`` loaded in every    Its inputs change only at ``stage[1]`` or on lock
                  cycle                                                loss, and a lock loss clears the export first, so
                                                                       the outputs stay the same.
102     control   ``mbist.sv:82``, background cleared in idle          Idle is left only through the branch that clears
                  without ``mbist_en``                                 the background in both versions.
110     control   ``rs_dec.sv:127``, ``nonzero`` stuck at 1            A power-saving skip: a clean codeword runs through
                                                                       the key equation and the search, finds no root and
                                                                       corrects nothing. The deadline assertion held.
======  ========  ===================================================  ==================================================

Mutant 4 (bit 2 of a DFE coefficient update inverted) survived run F4 and is now caught: in a clean
channel every update is 0, and the ``uncorrectable`` run reads every feedback coefficient over AXI and
expects 0.

Survivors 6 and 22 would need a run longer than the 100,000 cycles that the bench allows, and 95 a
bit-exact equalizer model. The other four change no port as far as we can see, but sign-off's proof did
not finish on them, so they count as survivors.
