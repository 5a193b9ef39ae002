dmr_top design review
=====================

The design was reviewed by working concrete cases through it step by step and
recomputing its budgets. Only faults that could be shown with a failing case
were kept. Rows R1 to R13 were found in the plan before design work began,
rows S1 to S5 in a second pass over the design. Rows E1 and E2 came from the
bit-exact equalizer model of the bench, and rows G1 to G6 from a review of the
clock gating changed for tracking power, in which the cases were worked
through the changed Clocking section and the RTL. Rows H1 to H8 came from a
review of the store domains and the RRC change for release 1.1, worked
through the requirements and the changed plan alone, before the RTL, and rows
J1 to J5 from a second such review of the history write data and the
rewritten text. Row U1 came from the unit bench of ``tcm_sync``, written from
ATSC A/53 and the plan, and row U2 from a netlist run of sign-off that started
from random flop states. Rows Q1 to Q10 came from a review of the quality mute
of release 1.2, worked through the requirements and the changed specification
alone, before its RTL was reviewed or its testbench written. Rows T1 to T8
came from a review of the spare cells of release 1.3, worked through the
requirements and the changed specification alone, with the kit's Liberty for
the numbers. Rows M1 to M6 came from a review of the metal-only fix of
release 1.4, worked through the requirements, the changed specification, the
edits and release 1.3's routed netlist, after a first layout of the fix and
while its testbench was being written. Rows N1 to N13 came from a review of
the square derivative S1, worked through the requirements and the changed
specification alone, with the kit's LEF, Liberty and wire parasitics for the
numbers, before any layout of S1. Rows V1 to V10 came from a review of the
specification and interface changed for release 1.5, worked through the
requirements and the changes alone, after release 1.5's closing run. Each fix
of rows R1 to N13 is now part of the dmr_top specification, dmr_top interface or
dmr_top integration. Of rows V1 to V10 only the document fixes of V3, V4, V6,
V8 and V9 (a) are made; the others are open in release 1.5 and were not
checked against the RTL or in simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lock waited for a second field sync, 313 segments (2.86 million
       cycles) after the first, so no 100,000-cycle run ever left idle, and
       one missing fe_valid muted the output for one to two fields.
     - high
     - Segment lock on three segment syncs 832 symbols apart, frame lock and
       parity at the next field sync, about four segments in all.
     - Every run with traffic starts unlocked 2,800 symbols before a field
       sync (relock 2,560) and polls STATUS, which shows FRAME_LOCK 12
       cycles after position 700 (limit 150). relock drops one fe_valid,
       checks the loss and locks again at the next field sync.
   * - R2
     - With rst_n low and aresetn high the AXI engine accepted writes for a
       register file in reset. A transfer in flight when rst_n fell could
       leave a phantom request or no response, and aresetn alone could cut a
       half-captured request.
     - high
     - Every READY low while either reset is pending, SLVERR for a transfer
       already accepted, and the clk side acts only on a whole request while
       aresetn is inactive.
     - reset_core accepts a write and a read as rst_n falls and checks SLVERR
       with read data 0. reset_axi cuts a write after its address and a read
       before its answer is taken, and checks that the write has no effect
       and nothing from before answers. Both run in mid-traffic and start a
       write and a read in the first aclk cycle after the reset ends.
   * - R3
     - In idle the rrc and eq gates closed and froze uc_sample at a non-zero
       value, uc_valid high with a chance of 2 in 11, and fe_error_valid. The
       output was not muted and the front end's loops integrated a stale
       error.
     - high
     - Port output registers in an always-clocked group at the normal gating
       depth, cleared while lock is low, with the uc_valid cadence from the
       timebase.
     - workload_idle and relock check uc_sample = 0 with the cadence and
       fe_error_valid = 0, and reset_core checks every clk-domain output at
       0 during the reset. Idle power is 10.3% of full load (own power check
       on the routed netlist), with the port group included.
   * - R4
     - tcm_enc started its recursive precoders and coders from reset. Any
       state difference inverts Z2 or Z0 for as long as lock holds, so the
       output is not the main station's signal.
     - high
     - trellis_dec exports the 36 state bits at the end of every field, and
       tcm_enc loads them at the same output position after lock and
       compares them at every later field.
     - Every preloaded run starts the model transmitter in random non-zero
       states and checks the output bit for bit from the start. The load
       from an export and the comparison lie beyond every run of the locked
       testbench; the ``state_export`` unit bench reaches the first of each
       at the ports (S1, S2).
   * - R5
     - No unit knew the field parity. On half of all locks training used
       the wrong sign on 63 symbols and every output field sync differed from
       the main station's.
     - high
     - fe_if correlates the middle PN63 against the first and needs the
       parity for frame lock.
       The parity goes to eq_slice and through the timebase to tcm_enc.
     - workload_full locks in an even field and lock_odd in an odd one, and
       both check STATUS.FIELD_PARITY. The output field sync comes 52
       segments after the output start, beyond every run of the locked
       testbench. The ``state_export`` unit bench compares the output field
       syncs of the lock field and of the next one, one of each parity, bit
       for bit.
   * - R6
     - Trellis decisions come back at no fixed age (38 symbols across a
       segment sync, some 870 across the field sync), so taps 27 and up read
       entries not yet written, also during PN511 training.
     - high
     - The slicer writes every history entry and trellis_dec overwrites the
       entry of symbol j by index when ready. The worst ages are listed.
     - workload_full crosses segment boundaries in all three encoder
       rotation phases and compares the output bit for bit. Decisions across
       a field sync come only in the field after lock, beyond every run.
   * - R7
     - The slicer error was counted from the newest sample of the
       feed-forward window, not its own symbol's. With one precursor tap it
       left after 31 cycles, and the count missed the multiplier and tap-1
       stages.
     - high
     - Cursor at tap 0, partial sums formed in the previous symbol period,
       only c0 x(n) and b1 d(n-1) left after the sample arrives, stages
       counted register by register.
     - Every run with traffic checks that fe_error_valid keeps one offset
       from the fe_valid slots. workload_track, lock_odd, relock, reset_core
       and reset_axi place a marker sample, which gives 6 cycles against the
       limit of 22.
   * - R8
     - The delayed LMS update ran before the previous symbol's error existed,
       or paired it with history one symbol off, so early taps adapted at the
       wrong lag.
     - medium
     - The update with e(n) runs at a fixed delay and reads the history at
       the matching older position.
     - The testbench has no bit-exact equalizer model. uncorrectable reads
       every feedback coefficient in a clean channel and expects 0.
       workload_full checks that MSE
       is below 2 x 64 x 256 one segment after the field sync and below
       64 x 256 at the end, within a factor of two of 256 times the bench's
       average of fe_error squared, with multipath and adaptation on.
   * - R9
     - tcm_enc needs 12 bytes within 12 symbols, but the interleaver was read
       one byte per byte time, so 11 of 12 bytes missed their first dibit.
       The delay budget also left out the byte spread at both ends.
     - medium
     - Read at least 33 symbols ahead into a 24-byte staging buffer, delay
       recounted to a fixed 54 segments.
     - workload_full compares the output with the model across segment
       boundaries and asserts the 54-segment delay (494,208 + 5 cycles to
       sample A) with 10 errors in every codeword.
   * - R10
     - After a relock the commutators resumed on a stale branch (8,380 mod
       52 = 8) and the memories put 10,608 bytes of the old stream on air.
     - medium
     - On frame lock deint and intlv restart at branch 0, rs_dec at codeword
       phase 51, and the output stays muted until the pair has refilled
       unless MEM_VALID is set.
     - relock loses lock mid-field, checks the mute and, after a new
       preload, the output bit for bit after the relock. no_preload checks
       the mute without MEM_VALID.
   * - R11
     - Memory BIST ran through functional gates that are closed in idle, so
       the array or the capture flops were never clocked and good macros
       failed.
     - medium
     - A_CLK and A_BIST_CLK from one gate, and a registered mbist_en forces
       that gate, the capture gates and the level-1 gates open. BIST compares
       the capture flops.
     - mbist from idle on the RTL. mbist_fail injects stuck bits and checks
       that MBIST_FAIL_MAP names the failing macros. Both runs also pass on
       the frozen routed netlist (``make bist-sim CHECK_STAGE=final``, 10,252
       cycles).
   * - R12
     - The equalizer's register files, multipliers, trellis state and pointer
       tables were placed in the west 790 um of the band, about 0.5 mm2 in
       0.69 mm2 or some 85% after the tree and repair.
     - medium
     - Regions sized from the trial synthesis's area per unit, the equalizer
       up to about x = 1,100 um at 60% or less, deint control in strips
       along its macros.
     - Open. The placement has no region guides. A trial region for fe_if
       and the equalizer west of x = 1,150 um overflowed global routing
       (7,393 nets across its edge against 3,604 tracks), because flat
       synthesis names only registers by unit. On the frozen routed layout
       the densest 250 um tile holds 64% (``build/dmr_top/6_final.rpt``),
       and sign-off run F4 found no routing or DRC violation.
   * - R13
     - SRAM input hold is 0.9 to 1.4 ns at the slow corner against about
       0.45 ns of clock to Q, so all 1,144 SRAM inputs missed hold at a
       balanced clock, and a fast-corner repair left the slow corner failing.
     - medium
     - Macro clocks about 0.5 ns early with A_CLK slew at most 0.1 ns, hold
       repaired with both corners loaded, delay cells counted in the area.
     - Sign-off run F4: hold met in every mode at both corners (worst
       +0.076 ns at the fast corner). With F4's slow SPEF the SRAM clocks
       arrive 0.46 to 0.51 ns ahead of the register mean, with A_CLK slew at
       most 0.045 ns.
   * - S1
     - An encoder state that goes wrong in service was counted but never
       repaired, so the output stayed wrong while lock held.
     - high
     - A stream that shows the same difference at two successive field
       comparisons is reloaded from the export at the output field boundary.
     - The first comparison comes 3.36 million cycles after lock, beyond
       every run of the locked testbench. The ``state_export`` unit bench
       (``make units``) preloads one dmr_top with an ENC_STATE that is wrong
       in three streams and checks at the ports that ENC_MISMATCH reads 0
       before the lock field's end reaches the output and 3 after it, and
       that the output keeps the wrong streams. A repair needs a second
       comparison, one field later, which only the tcm_enc unit bench
       (case repair) reaches: it injects state errors and checks the count,
       the repair of a repeated difference and the keeping of a changed
       one.
   * - S2
     - No encoder state exists for the first field after lock, so the output
       would carry wrong symbols for more than a field.
     - medium
     - Output muted until the first state load after lock. Short runs
       preload the 36 state bits through ENC_STATE and the interleaver phase
       with the memories, declared by MEM_VALID.
     - workload_full checks the preloaded start bit for bit. no_preload
       checks that the output stays muted to the end of the run, and the
       tcm_enc unit bench (case first_load) that it stays muted until the
       first load. The ``state_export`` unit bench runs a dmr_top without
       preload through the lock field's end and checks at the ports that
       STATUS.STATE_LOADED sets as the output passes data segment 311, that
       uc_sample is 0 up to sample A of symbol 0 of the next field's first
       data segment and equals the model from there, the field sync's
       precode symbols from the unloaded encoder included, and that
       STATUS.MUTED then clears.
   * - S3
     - The output could unmute while the interleaver still held stale bytes.
     - medium
     - Unmute only after 10,608 bytes were read from the interleaver since its
       restart and the state is loaded. MEM_VALID overrides this for
       preloaded runs.
     - no_preload checks that the output stays muted, and relock that it
       mutes on a loss. The unmute after the refill lies beyond every run of
       the locked testbench. The ``state_export`` unit bench reaches it at
       the ports, but its memories start with the images of a receiver that
       ran before lock, so they hold no stale bytes; the tcm_enc unit bench
       (cases first_load and late_refill) checks the unmute against the
       refill, and that no unmuted symbol differs from the main station's.
   * - S4
     - Asserting one reset alone, asynchronously, could clear a domain in the
       middle of a write or while its READY still accepted a transfer.
     - high
     - Assertion is synchronized too. The synchronized request first drops
       READY and blocks the crossing, and the domain's flops are reset 4
       cycles later.
     - reset_core, reset_axi. The testbench's AXI monitor and an assertion
       in the AXI engine check that no handshake happens while either
       request is pending.
   * - S5
     - The west port budget left out the clock insertion delay, which the
       front end's register does not share.
     - high
     - Port budgets referenced to the mean arrival at the port registers.
       The chip matches that insertion delay at the front end and the
       upconverter, and a maximum per corner is specified.
     - The sign-off slack and clock checks pass the port budgets against the
       mean arrival in every mode and corner. The maxima (2.9 ns slow,
       1.3 ns fast) are set from the routed database's clock latencies.
   * - E1
     - The plan said that the equalizer adapts on every sample it receives.
       Its level-1 enable is registered from sample presence, so after an
       idle stretch or a core reset the gate first clocks at edge 3 of the
       first sample, after that sample's slot 0. The sample is neither
       stored, filtered nor adapted on.
     - low
     - Specified as built (dmr_top specification, section Gaps in the
       input). The chip sees a start-up effect of one sample, long before
       segment lock can come, and no requirement asks for more.
     - Every run with traffic starts from idle after reset. The bench's
       equalizer model starts at the second sample and matches fe_error on
       every symbol, and all 96 coefficients where the runs read them.
   * - E2
     - The plan said that error and data always belong to the same symbol.
       In the period without a sample after the last one before a gap
       neither history advances, so the updates with that error e(n) pair
       it with x(n-k-1) and d(n-k-1), and the feedback taps with
       k mod 11 = 10 do the same for e(n-1).
     - low
     - Specified as built (dmr_top specification, section Gaps in the
       input). A dropped sample costs one misaligned update per tap (two on
       those feedback taps), and lock drops at that sample anyway. No
       requirement asks for more.
     - Not covered by a bench run. The equalizer model ends at the dropped
       sample of relock, and no run stops its samples after traffic. The
       rule follows from the slot schedule of eq_ffe and eq_dfe.
   * - G1
     - The update gate can close with the error valid flags still set, when
       the eq clock runs in short bursts. If the input stops while the
       equalizer adapts, the eq gate passes its last edge 24 edges after the
       port register takes the last fe_valid, one before the slot-1 edge and
       two before the slot-2 edge that would clear the flags. Both
       error_valid flags, product_valid and delta_valid stay at 1, as they
       did before the change. ADAPT_FREEZE is then set and the host reads
       coefficients. A read opens the eq gate from two edges after coef_wake
       rises to two edges after coef_rd_ack, which can be only six edges, and
       the 44-cycle hold after a freeze counted eq edges alone. In the failing run nine reads of
       FFE tap 5 open the eq gate at slot 3 and are acknowledged at slot 6,
       so each passes slots 3 to 8 only. The hold ran out in the eighth read
       with every flag still set. The tenth read passes slots 1 and 2, where
       the design without the gate clears the flags, but the update gate
       stays closed. Once ADAPT_FREEZE is cleared, the next read's eq edges
       write the held update products into the taps of the slots before
       slot 1, because write_en is product_valid with the freeze clear. The
       readback then differs in 16 FFE and 29 DFE words of 96. By the same
       reasoning fe_valid held high while frozen lets the hold run out with
       the slot counter at 0, which was not run.
     - medium
     - Fixed as follows. The gate stays open while any update can still
       happen: adapt_open is the freeze clear or any of the error_valid,
       product_valid and delta_valid flags, and the 44-cycle hold is gone.
       With ADAPT_FREEZE set and the four flags at 0 no update register has
       a different next value. The error registers load only with
       error_valid, the level operands only with the freeze clear, and every
       coefficient write needs the freeze clear. The flags are flops on the
       update clock, so the enable stays a one-period path. The update
       gate's enable also lost the coefficient read term, so a read in idle
       no longer lets pending updates write (which the design before the
       change did too).
     - The failing case was shown by a testbench around dmr_top outside the
       repository, against a copy whose update gate takes eq_enable alone;
       the fixed enable matched that copy in every read phase tried.
       Bench coverage: see the freeze run in dmr_top bench.
   * - G2
     - Case worked through. The latch of sg13g2_slgcp_1 is transparent while
       clk is low and closes at the rising edge, so every new enable is timed
       from the launching rising edge to the next rising edge at the gate's
       own CLK pin. wr_toggle and rd_toggle change at aclk edges, which are
       clk edges, so a toggle set at edge 2m opens the transfer gate for edge
       2m+1 (IDLE to WRITE or READ, address and data taken). From then on
       state != IDLE holds it, and write_now opens the configuration gate for
       edge 2m+2, the edge at which the old design wrote. The counter enable
       comes from the registered steps and the clear. ADAPT_FREEZE is a
       configuration flop and reaches u_gate_adapt through adapt_open and
       eq_enable. A clear written at edge U opens that gate for edge U+1,
       the first edge at which the update registers see it. The gates sit at
       the root, so the clock reaches their CLK pin about 1 ns before the
       aclk leaves that launch the toggles.
     - none
     - None needed, because each enable is a one-period path that met with
       margin.
     - Our timing of the route stage's database with these enables
       (global-routing parasitics, propagated clocks, slow corner) gives setup slack from
       aclk of +5.35 ns at u_gate_transfer, +5.85 ns at u_gate_config and
       +3.24 ns at u_gate_counter, +4.25 ns at u_gate_adapt from any start,
       and hold slack of +0.57 to +0.79 ns at the fast corner. Every bench
       run with register traffic passes through the transfer gate, and the
       change records a passing bench, which was not rerun here.
   * - G3
     - Case worked through. A freeze at edge F while samples arrive: the
       first slot-1 edge, at most 11 edges later, loads the FFE error_valid
       with 0 and the first slot-2 edge does the same in eq_dfe.
       product_valid and delta_valid follow one edge later, so every flag is
       0 by edge F+13 and the gate closes after that edge. Coefficient writes
       and the level operands stop at F+1 in both designs, because they take
       the freeze directly. A clear at edge U makes adapt_open high in the
       cycle after U, so edge U+1 is passed. A freeze that ends before the
       flags clear never closes the gate. The zeroed sample
       operand of the FFE update multiplier only matters while update_en is
       low, when update_product does not load.
     - none
     - None needed, because the gate closes only after the flags have
       cleared and opens in the cycle that the clear needs.
     - The review's testbench of G1 froze and released adaptation at each
       of the 22 slot and aclk phases, with 0, 20, 60 and 200 cycles between
       the two writes and then for 50 symbols, and read back all 96
       coefficients identical to the copy without the gate.
   * - G4
     - Case worked through. The last byte of a codeword arrives with
       dint_valid in cycle t, which is a term of active. The edge after t+1
       (receive_valid) loads the syndromes with that byte, syndrome_done and
       busy. The edge after t+2 (syndrome_done) takes nonzero and raises
       check, and the edge after t+3 (check) starts the key equation. From
       there decode != DEC_IDLE and the keyeq, Chien and Forney terms hold
       the clock, and the correction holds it through fix_state, the SRAM
       requests, return_fix, reading and corrected_inc. The syndrome
       registers load only with receive_valid, so they hold while the clock
       is off. At a lock loss at edge L, cancel differs from !frame_lock in
       the next cycle, rises at L+1, and cancel with tracking or busy clears
       every stage at L+2, inside the window that passes edges up to L+5. On
       relock cancel needs no edge while lock_pulse is high and falls at the
       next one.
     - none
     - None needed, because an edge is removed only when active is low, and
       the proof shows that nothing changes then.
     - make gating-proof, rerun for this review on 1f757a4 (4 passed, 15 s),
       covers deint, rs_dec, intlv and tcm_enc from any state and inputs.
       workload_full (ten errors in every codeword), uncorrectable and
       relock run the decoder and the loss on the RTL.
   * - G5
     - Case worked through. mbist_on rises two edges after mbist_en and the
       windows one edge later, while bist_active rises only at LEAD, so each
       byte-rate window is open before bist_active enters active. The units
       run through LEAD, RUN and DRAIN, and the last capture falls in DRAIN,
       where reading would hold the clock as well. The windows close two
       edges after bist_active falls. eq and its update
       gate follow eq_enable, which contains mbist_on, and have no macros.
       In shift every gate that the change adds or feeds is open through SCE
       on scan_en. In
       capture with scan_en low they follow their functional enables, which
       come from scanned flops like those of the level-2 gates.
     - none
     - None needed, because bist_active lies inside the window and is a term
       of every byte-rate active.
     - mbist and mbist_fail on the RTL and on the routed netlist, scan shift
       in the own checks. Neither was rerun for this review.
   * - G6
     - Case worked through. A core reset with gates closed clears every
       flop with a reset and gate_ctrl's windows asynchronously, so the
       byte-rate units see the same edges as before, and flops without a
       reset keep their value in both designs. ctrl_regs keeps its transfer
       gate open through the reset requests, so the acknowledges clear one
       edge after core_req_last as before. A coefficient read while frozen
       takes the held words through the slot multiplexer on the eq clock,
       which coef_wake opens. The codeword buffer read for intlv keeps its 4
       cycles, because read_request, the SRAM requests, reading, return_read
       and read_valid each hold rs's clock and arrive holds intlv's. In
       tcm_enc out_stb, the four stage bits and sym_valid carry the symbol
       pipeline, and started, muted and settled ask through their next
       value, so a FORCE_MUTE or MEM_VALID write reaches muted at the same
       edge as before inside the window.
     - none
     - None needed, because each unit's edges are either those of its old
       window or edges at which nothing would change.
     - make gating-proof (this review), reset_core, reset_axi, relock,
       no_preload and workload_full. The bench runs were not rerun here.

   * - H1
     - A coefficient read holds the eq gate open at edge 2 of the first
       sample after a gap or a core reset. The filter takes that sample, but
       a history window without the read term would leave it out of the
       feed-forward history, so the two histories would disagree for the next
       32 samples.
     - high
     - The history window is the eq window, read term included. A history
       register then sees every eq edge on which it loads and no other, so
       it behaves as it did on the eq gate in every case.
     - make gating-proof (no history register changes while history_active
       is low, shown failing without the write-back term) and make
       store-equivalence (eq_top equal to release 1.0 with the history clock
       tied to the eq clock). Together they make the history's behaviour
       that of release 1.0 in every case. The bench has no run that sweeps
       a read over a returning sample.
   * - H2
     - The saving comes off full load as well as tracking, so 50% needs
       about 1.3 mW and 48.5% about 2.2 mW saved in both, more than a
       tracking-only estimate suggests.
     - medium
     - Each attempt judged on the routed design with fresh activity of all
       three workloads.
     - Run record Clock gates that synthesis did not infer, section Store
       domains for release 1.1.
   * - H3
     - The RRC text left open that step 1 loads rather than adds, which
       cycles the steps take, why 23 entries serve 25 terms, and whether the
       tables toggle in the five idle cycles.
     - low
     - Specified (section Output shaping): steps 1 to 6 after the symbol
       enters the history, step 1 loads, h[0] = h[48] = 0, level 0 outside
       the steps.
     - Every traffic run compares uc_sample A and B with the bench's RRC
       model, zero flush and start included. Slack of the lookup path in
       sign-off's slow corner.
   * - H4
     - Two more level-1 gates could deepen the tree past the interface's
       insertion limits, and their requests enter the gate latches
       unregistered over long distances.
     - medium
     - None needed if the checks pass.
     - Own clock tree check at both corners on the routed design (port
       registers within the interface limits and 0.3 ns of their mean), and
       sign-off's slack, which includes the gating checks, in every mode
       and corner.
   * - H5
     - The plan said the mbist windows open the store gates. They open only
       on a store request, which never comes in mbist.
     - low
     - Text corrected (section Clocking, Store domains). No SRAM sits behind
       either store gate.
     - Both memory BIST runs on the routed netlist, and the scan shift
       check through all 16 chains.
   * - H6
     - Both store gates stay shut through a core reset, so the store
       registers keep their reset values only through an asynchronous reset.
     - low
     - As built: every store register has an asynchronous reset or none, as
       before the change.
     - reset_core (reset in mid-traffic, model comparison after it) and the
       unknowns-after-reset check on the routed netlist.
   * - H7
     - The trellis clear term must cover every store register, data
       included, and the plan did not say in which steps the reorder buffer's
       counters and flags change.
     - low
     - Specified (section Store domains). store_active covers steps 2, 5
       and 9 and every clear.
     - make gating-proof covers every register on the store clock, data
       included. relock drops lock in traffic and compares the output after
       the relock.
   * - H8
     - The plan did not say whether the change is a new RTL freeze or an
       ECO on the frozen database.
     - low
     - A new RTL freeze with a full flow and sign-off (section Sizes and
       margins).
     - The closing run of release 1.1.

   * - J1
     - Nothing showed that the masked history data can never be written
       where a sample or level belongs: a load with a term that its mask
       lacks, a write-back decoded from a held tag, a read that opens the
       eq gate for a returning sample (E1, H1), or an update operand that
       reads the masked value would all store a zero, which no flag shows.
     - medium
     - Each mask is exactly the strobe that loads the words from its source,
       and the update operands read the stored words.
     - make store-equivalence: eq_top and trellis_dec are equal to release
       1.0 with each store clock tied to its unit clock (11,438 and 3,104
       compare points), shown failing with the write-back mask on the
       transfer strobe. With make gating-proof this makes each store side
       behave as before in every case.
   * - J2
     - Cases worked that hold: a slicer write and a write-back never share
       a cycle, slot 0 without sym_stb loads nothing, a core reset, a
       coefficient read, scan shift and memory BIST.
     - none
     - None needed.
     - make store-equivalence, reset_core, scan shift and both memory BIST
       runs on the routed netlist.
   * - J3
     - The plan gave the keep attribute the wrong reason, and said every
       history word loads once in 11 symbols, which is not true of the
       newest decision entry.
     - low
     - Text corrected (section Store domains).
     - None needed.
   * - J4
     - The mask sits on the slicer-to-history path of the decision loop and
       on the write-back data from the trellis decoder, about 950 um away.
     - low
     - None needed if timing passes.
     - Sign-off's setup and hold in every mode at both corners.
   * - J5
     - The RRC text did not say which symbol the 23 entries hold while A(n)
       and B(n) form, nor where 2 s(n), the rounding and the saturation of
       B come in.
     - low
     - Specified (section Output shaping).
     - Every traffic run compares uc_sample A and B with the bench's RRC
       model.
   * - U1
     - PN511 and PN63 came out in the reverse of A/53's order, because the
       package's generators ran with the reciprocal polynomials and sent
       the preload from its first stage. The design agreed with itself and
       with the top-level bench, which takes its levels from the same
       package, but a station's field sync would not match the training
       reference or the parity correlation, and a receiver would not find
       the output's field sync.
     - high
     - Generators sent from the last stage with the A/53 polynomials, and
       the first bits of both sequences listed (section Framing).
     - The ``tcm_sync`` unit bench builds both sequences from the listed
       bits and the polynomials, checks every field sync position of both
       parities, and fails on the earlier package. Every top-level run
       trains and locks on the corrected field sync.
   * - U2
     - A core reset that falls in a BIST march clears A_BIST_EN at the edge
       where the internal reset asserts, while the macros are still clocked
       with BIST accesses. Before the first reset has asserted, the flops
       hold random states, and bist_active can load 1 and be cleared in that
       same edge, or change in an edge that clocks a functional access. The
       macro model stopped sign-off's netlist runs from one random start on
       the routed netlist of ``fed43a5`` (third edge), and with the reset
       hold alone from another (second edge).
     - medium
     - Every macro clock gate is closed from the edge at which the core
       reset asserts until it releases, and in the edge at which
       bist_active changes (section Resets).
     - Unit bench ``dmr_top`` (core resets at 22 phases of a running march
       and 33 offsets around its start, then a whole march), which stops on
       the macro model's check without the reset hold. Sign-off's netlist
       runs from random starts, and our runs of the routed netlist from
       further random starts (record Closing runs).
   * - Q1
     - The first text of the quality mute said that it acts on uc_sample
       from the next edge after it sets, and that after a clear the output
       carries from the first sample whose symbol reached the filter after
       the clear. A mute term read only at the port registers meets the
       first rule and breaks the second (a clear at edge 4 of a symbol lets
       its A and B out), and one read only per symbol does the opposite.
     - high
     - The port rule is written out (section Quality mute): each symbol
       takes the output mute of the cycle before it enters the filter, a
       sample is 0 when its symbol's mute was set or the output mute is high
       in the cycle before its load, and uc_sample holds between loads.
       The rrc of release 1.1 already works so.
     - Runs reset_core, reset_axi and relock of the patched bench compare
       every A and B with the model, whose output is zeroed over each muted
       span, and pin the set and clear edges with STATUS reads. reset_core
       writes N = 0 at a chosen edge between two symbols and fails with the
       filter's timing shifted by 6 cycles or the edge moved by 5.
   * - Q2
     - The interleaver spreads each codeword over 52 output segments, so with
       N below 52 the output after a clear still carries bytes of the last
       uncorrectable codewords.
     - medium
     - None in the function, because the run rule is the change request's.
       The interface states the effect and that N of 52 or more avoids it.
     - Documented only.
   * - Q3
     - The request asks for the first free address, 0x030, and also that the
       testbench of release 1.1 passes unchanged. That testbench writes all
       ones to 0x030 and expects 0 back, so a register there fails it.
     - high
     - QUALITY at 0x034, which that testbench does not touch (it probes
       0x030, 0x0FC, 0x180 and 0xFFC), with the reason in the interface.
     - The testbench of release 1.1, unchanged, passes on the patched RTL
       (make sim in the patched copy, and the bench check of the ECO
       configuration).
   * - Q4
     - The edges at which QUALITY takes a write, a result reaches the run
       and a read samples STATUS were not given, so a bench could not aim a
       write at a result or predict a read around the set or clear edge.
     - medium
     - The result's window is given (at most 672 cycles after the
       codeword's last byte), and where a write or a read meets a result
       within it, or a read meets the set or clear edge, either outcome is
       allowed.
     - Unit bench ``ctrl_regs`` drives the write and the result into the
       same edge, both kinds, and checks that the result is lost. The
       top-level runs keep writes out of the result windows and accept any
       edge inside a window.
   * - Q5
     - Top-level runs are limited to 100,000 cycles, about six codeword
       results after lock, so N above 3 could not be set and cleared there,
       and N = 254 or 255 nowhere.
     - medium
     - A unit bench of ctrl_regs drives the decoded flag and the
       uncorrectable pulse directly (plan, section Quality mute).
     - Unit bench ``ctrl_regs``: N = 1, 2, 3, 254 and 255, each set after
       exactly N and cleared after exactly N, with restarts and alternation.
   * - Q6
     - A result taken at the edge at which frame lock falls sets the mute for
       one cycle, and a result between rst_n falling and the internal reset
       still counts. The text said lock loss and reset win.
     - medium
     - The interface states both cases as they are: the one-cycle
       QUALITY_MUTE with FRAME_LOCK already 0, and the core reset acting
       when it asserts inside the block.
     - Unit bench ``ctrl_regs``: the Nth result at the lock's falling edge,
       and a STATUS read timed into that cycle.
   * - Q7
     - The section restarted the run only on a write with WSTRB[0], while the
       row of Where requests meet and the plan's gate term restarted it on
       any write of QUALITY.
     - medium
     - WSTRB[0] in all three places; a write without it changes nothing.
     - Unit bench ``ctrl_regs``: writes with and without WSTRB[0] in a run.
   * - Q8
     - Without a preload, the first codewords after every lock hold stale
       deinterleaver bytes and come out uncorrectable, so a small N sets the
       quality mute there and raises a false alarm in STATUS.
     - low
     - Stated in the interface. The output is still under the start-up mute
       then.
     - Documented only.
   * - Q9
     - Decoded and uncorrectable were defined by the number of byte errors,
       while a codeword with more than 10 errors can be corrected into
       another one and reported as decoded.
     - low
     - The results are defined as the decoder reports them.
     - Documented only; the runs take the results from the decoder.
   * - Q10
     - Text left behind: the configuration gate's list without QUALITY, the
       ctrl_regs enables said to come only from its own flops and the AXI
       toggles, spacing figures for results that did not hold, and a BIST
       row without the new lock.
     - low
     - Corrected in the plan and the interface.
     - Documented only.
   * - T1
     - A spare flop put on an existing leaf breaks the 150 ps clock slew at
       the typical corner: sg13g2_slgcp_1 reaches 150 ps at 34.7 fF, eight
       flop clock pins take 23.5 fF, and a spare 261 um away adds 45 fF
       (287 ps).
     - high
     - The specification lets a leaf take a spare flop only within the slew
       limit (about 40 um from a full leaf), and clocks spare flops through
       the cluster's own clock gate or buffer.
     - Documented only for release 1.3, which clocks no spare. Release
       1.4 puts its flop on a leaf of its own, and sign-off's clocks check
       passed on it in the closing run F25.
   * - T2
     - A sg13g2_buf_4 on a full leaf's parent net clocks the new flop with
       the ungated clock where a gate drives the leaf itself, so the flop
       captures while the enable is low. A new enable group had no rule for
       the spare gate's SCE, so its flops would not shift.
     - high
     - The cluster's clock gate is wired as a copy of the neighbours' gate
       (CLK, enable and scan-enable nets), and the buffer serves ungated
       clocks only.
     - Release 1.4 uses a leaf buffer, not the gate copy (row M1). Its rtl
       check and scan shift passed in the closing run F25.
   * - T3
     - The reach was sized on sg13g2_a22oi_1, but sg13g2_o21ai_1 is weaker
       (0.56 ns and 0.65 ns slew at 200 um), and a spare can lie up to
       68 um beyond the cluster's centre (0.68 ns at 266 um). A level added
       to release 1.2's worst path this way leaves about -0.03 ns.
     - medium
     - The derivation uses o21ai_1 and the distance to the spare itself, and
       states that a fix on a path with under about 1.1 ns of slack takes a
       nearer spare or is timed first.
     - Recomputed from the slow Liberty. Documented only.
   * - T4
     - A fix takes its cells from one cluster, since the next is usually
       beyond the reach. Two new flops on a gated clock can need a clock
       leaf, a hold cell on each scan link and a buffer where a reset or
       scan-enable net is full, but the cluster held two buffers and no
       delay cell.
     - medium
     - Each cluster gains a sg13g2_dlygate4sd3_1 and a second sg13g2_buf_2
       (26 cells, 23,787 um2 in all).
     - The spare stage's count and the goal cells_added = 1,482 of the spare
       configuration, in its sign-off runs.
   * - T5
     - Only the frozen check had exceptions for the spares, while 1,026
       gates have constant open outputs, 171 registers a constant clock and
       684 timing pins are on unclocked cells.
     - medium
     - The specification states which checks need the exception and why the
       others do not.
     - Trial runs T7 and T8 and the closing run: structure, equiv, rtl,
       constrained and frozen on the spare layout, with only frozen's
       exception.
   * - T6
     - Keeping the fill exactly conflicts with rerouting, if the fill
       includes metal fill on the routing layers.
     - medium
     - The specification says the flow draws no metal fill, so the fill
       kept is the filler cells.
     - Release 1.4's frozen check of the base layers passed in the closing
       run F25.
   * - T7
     - Antenna diodes are cells, so a metal-only fix cannot add one, and a
       spare input on about 230 um of Metal2 exceeds the ratio of 200.
     - low
     - Release 1.4 mends antennas by jumpers to a higher layer.
     - Release 1.4's routes needed no bridge, and the antenna check passed
       in the closing run F25.
   * - T8
     - dont_touch lives only in the database, so a flow that reads the DEF
       or netlist again deletes the spares as dead logic, and the note said
       the abstract shows the spares.
     - low
     - The integration notes ask for dont_touch on ``spare_*`` downstream and
       no longer place the spares in the abstract. A fix clears the mark on
       the spare and tie net it uses.
     - Documented only.
   * - M1
     - The first layout clocked the new flop from the cluster's clock gate
       as a copy of the counter gate. That gate drives its flops through two
       levels of sg13g2_buf_8 and a leaf, which the copy skips, so the flop
       was clocked about 0.5 ns before its neighbours (required time 9.74
       against 10.23 ns on their scan pins), beyond the 0.3 ns that the
       clock tree check allows.
     - high
     - The flop takes the cluster's buf_4 as its own leaf on
       clknet_2_0__f__00376_, one level above the leaves, and the clock gate
       stays a spare. Section Ties and flops allows a gate copy only where a
       gate has no tree below it.
     - Own clock tree check at both corners on the release 1.4 layout; the
       first layout is its failing input.
   * - M2
     - No test read STATUS bit 9: the patch added only its bit number to the
       model package, so a rule without the clear, or a bit that reads the
       held copy alone, would pass every bench.
     - high
     - Checks of QUALITY_SEEN in the ctrl_regs unit bench and in the top
       bench's quality mute runs.
     - The unit and top benches of release 1.4, each seen failing on RTL
       with a wrong rule.
   * - M3
     - The check of the joined nets took "rd_data[9] loads" from the same
       gate that the fix relies on, so it could not show the new term acting
       while rd_data[9] holds, and the sign-off equivalence checks compare
       with scan_en low only, which leaves the scan wiring of the fix unproved.
     - medium
     - The check also holds that _03971_ is low only in READ with no reset
       request, and loads in READ at every register address. Scan shift runs
       on the release 1.4 netlist.
     - eco/seen_nets.py before the edits; own scan shift check.
   * - M4
     - The mute's new wire of about 330 um lies beyond the reach, and adds
       about 64 fF to the mute flop, whose existing paths were not timed.
     - low
     - The fix stage reports the paths from the flops whose outputs gain a
       load before and after the edits, and the specification gives the
       figures (worst +3.68 to +3.26 ns at the global route estimate).
     - The fix stage's log and the sign-off slack check.
   * - M5
     - The router may use TopMetal1, which the configuration keeps frozen,
       for a new wire or an antenna bridge.
     - low
     - Routing stays on the layers of release 1.3. Lowering the top layer to
       Metal5 made the router route anew the 91 nets with wire above it, so
       the frozen layers are left to catch any use of TopMetal1.
     - Frozen check of the layers in the release 1.4 configuration.
   * - M6
     - The CTRL table and the CLEAR_COUNTERS paragraph did not say that the
       clear also clears QUALITY_SEEN, and the configuration's comment
       counted nine spares.
     - low
     - Both interface texts name QUALITY_SEEN, and the comment gives the
       count of the final edits.
     - Documented only.
   * - N1
     - The requirements fix a 1.6:1 outline, and S1 is 1:1 while its
       configuration includes the locked limits unchanged, so the plan did
       not say which outline target S1 is held to.
     - high
     - S1 departs from the 1.6:1 outline by its definition and is not the
       block's main release. The locked limits hold the outline only as the
       die-area goal, which S1 keeps, and the floorplan check holds S1 to
       1:1 and its own macro places.
     - Sign-off's goals (die area) on S1; the floorplan check of S1.
   * - N2
     - The fallback for late port registers, a lower side-pin band, moves
       only the port registers. The tree times every sink to the farthest,
       deint 0's capture flops 2,470 um from clk, so it gains about 0.01 ns
       against a slow-corner margin of about 0.12 ns.
     - high
     - The port registers ask the tree for an earlier clock, built as skew
       as for the SRAMs, and the paths into the ``uc_`` registers give up
       that time.
     - The clock tree stage's report on S1's placement, then our clock tree
       check and sign-off's clock checks at both corners.
   * - N3
     - A buf_4 every 300 um at the slow corner takes 0.23 ns a stage (55 fF
       of load at a 0.11 ns input slew), 0.77 ns a millimetre, not 0.6.
     - medium
     - The plan uses 0.77 ns/mm for buf_4 and 0.56 ns/mm for buf_8.
     - Timing of the longest wires on S1's placement and routed layout.
   * - N4
     - The farthest deint macros are deint 3 and 4, whose pin edge lies
       1,405 um from the north row's, not deint 5's 1,134 um. An address net
       from deint 3 to deint 2 runs about 1,900 um, 1.1 to 1.5 ns of wire.
     - medium
     - Distance and delay corrected. The address had about 5 ns to spare.
     - Sign-off setup at the slow corner to u_deint's macros on S1.
   * - N5
     - deint 3's read data cross about 2,100 um to rs_dec beside the
       codeword buffer (1.6 ns), not 1,300 um.
     - medium
     - 1,900 to 2,300 um (1.5 to 1.8 ns) for both crossings, about 2.5 ns of
       a 7.78 ns path budget.
     - Sign-off setup at the slow corner on S1.
   * - N6
     - The rows outside the keep-outs come to 2.49 mm2, not 2.14 mm2: the
       tier channel rows run the full core width, and the band is 21%
       narrower and 107 um higher than release 1.1's, not 9% and 84 um.
     - medium
     - Areas and ratios corrected. The congestion estimate is taken from a
       placement trial, since the full-width band is 12.5% smaller.
     - The global route congestion of S1's trial placement; the floorplan
       check's utilization.
   * - N7
     - The cell area taken as release 1.3's, 1,068,203 um2, is release
       1.1's. S1 is laid out anew, so it has neither release 1.3's size nor
       its routed netlist.
     - low
     - 1,071,568 um2 for release 1.3 (52.6%), and 52.5% to 53% expected for
       S1 from its own layout.
     - The floorplan check's utilization on S1's routed layout.
   * - N8
     - The lattice as the plan gave it starts at y = 494 um, while the query
       starts at the lowest full-width rows, the tier channel's at 223 um,
       and the count of about 57 clusters was not derived. A model of the
       query gives about 55 with coverage, 60 with the five beside the
       quality mute's logic.
     - low
     - The plan states where the lattice starts, the count and the spare
       flops and gating share that follow.
     - The spare stage's report on S1: clusters by reason and the farthest
       cell from a cluster (200 um at most).
   * - N9
     - One sentence put no cell between the tiers' keep-outs, where the ten
       rows for deint 3's and intlv 3's capture flops are meant to be.
     - low
     - Reworded: no cell in the keep-outs, ten rows in the tier channel.
     - Documented only.
   * - N10
     - The new section gave the SRAMs' early clock as 0.6 ns, and section
       Clocking gives about 0.5 ns.
     - low
     - The new section cites section Clocking instead of a value.
     - Documented only.
   * - N11
     - The 22.08 um row channels do not keep two 20 um keep-outs apart, as
       the plan said; the keep-outs overlap.
     - low
     - The channels only separate the macros, and their keep-outs leave no
       row between them.
     - The floorplan check of S1 (no row between macros of a row).
   * - N12
     - The section named only S1's sign-off configuration, not its power
       reports, BIST and scan runs, views, floorplan check targets and CI
       steps, although its tree, masks and macro places are new.
     - high
     - A subsection Checks and views lists them, with the tracking budget
       measured again on S1.
     - The own checks and view checks of ``make signoff RELEASE=S1``; CI's
       steps for S1.
   * - N13
     - The south pins' layer was not given, and clk and rst_n were both put
       at the gap's centre.
     - low
     - Metal2 for the south pins, clk and rst_n within 10 um of the centre.
     - The floorplan check of S1 (pin sides and layers).
   * - V1
     - The holds cover the cycle before a change of bist_active but not the
       cycle after it, so BIST started from traffic and stopped could meet a
       functional access of deint, rs_dec or intlv at the next edge.
     - medium
     - bist_change is registered on clk into the macro hold, so the gates
       stay shut at the edge after each change of bist_active too (release
       1.6).
     - Unit bench ``bist_traffic``: 32 BIST runs taken from a locked, running
       data path, with the macro model's checks. Before the mend 4 of 32 runs
       met a functional access at the edge after A_BIST_EN fell.
   * - V2
     - fe_error is not valid from mbist_en rising until a core reset, while
       fe_error_valid follows segment lock, so the front end's loops can take
       invalid errors for as long as no reset follows.
     - medium
     - Open. Proposed: clear fe_error_valid from the synchronized mbist_en
       until the core reset.
     - Not yet. Proposed: a bench run with BIST raised under lock.
   * - V3
     - The equalizer's edge count that leaves a sample out did not say how it
       restarts, and read literally it would leave out every sample after a
       stretch.
     - medium
     - The specification says that every sample, taken or not, restarts the
       count from the edges gone since its slot 0.
     - Not yet in full: eq_gap and coef_restart leave out the first sample
       after a stretch, also under a read, but run no samples after it.
   * - V4
     - The count's value after a core reset and its limit were not given.
     - medium
     - The specification says that it starts at 22 after a core reset and
       holds there.
     - Not yet. Proposed: a coefficient read in the first cycle after a core
       reset at every fe_valid phase.
   * - V5
     - Scan capture (test_mode 1, scan_en 0) clocks the macros with shifted
       random inputs, since only scan_en holds their gates shut.
     - medium
     - Open. Proposed: hold the macro clock gates with test_mode.
     - Not yet. Proposed: scan_macro with capture pulses after random loads.
   * - V6
     - The power-up hold needs rst_n low before the first clk edge, which no
       document states.
     - medium
     - The interface and the integration notes require rst_n low from
       power-up.
     - Sign-off's netlist runs from random starts, with rst_n low from time 0.
   * - V7
     - The equalizer's outputs are bit exact only while every written-back
       decision equals the slicer's, so under errors the interface cannot be
       verified from.
     - medium
     - Open. Proposed: specify the decoder's metric, tie rule and traceback.
     - Not yet.
   * - V8
     - The text has mbist_on force open each macro's A_CLK gate, against the
       rule of no clock without an access.
     - low
     - The specification says that A_BIST_EN opens the macro clock gate and
       mbist_on the level-1 gates; the macro model allows a clock under
       A_BIST_EN.
     - mbist, mbist_fail on the RTL and netlists.
   * - V9
     - (a) "The read returns the coefficient with OKAY in every case"
       contradicted the reset rule. (b) A late acknowledgement after an AXI
       reset and (c) BVALID behind a waiting read are not bounded.
     - low
     - (a) The sentence is limited to a restart. (b) and (c) are open.
     - Not yet for (b) and (c).
   * - V10
     - BIST's start with mbist_en high through reset, and a new request soon
       after an abort, have no stated edge. A probe of mbist alone showed such
       a request raise mbist_done 5 edges later, without a march.
     - low
     - Every rise of the request starts a whole run, also while a stopped run
       drains, and a rise counts once a flop on the free-running clk has it
       too, so a run starts at the same edge with the mbist gate open or shut
       (release 1.6). The first case, mbist_en high through reset, was not
       checked.
     - Unit bench ``bist_restart``: falls at four points of the march, low
       for 1 to 16, 24, 48 and 200 cycles, each new run checked for its
       whole march and for mbist_done at the 10,251st edge. Before the mend
       27 of 77 cases failed.

Most rows rest on a bench run that compares the output with the bit-exact
model. The state comparison and repair (R4, S1) and the start without preload
(S2) lie beyond the locked testbench's runs, because the first valid state
export reaches the output 367 segments after lock. Those runs check the
preloaded path and the mute. The ``state_export`` unit bench (``make units``)
runs two dmr_top instances 3.43 million cycles, through the first export, and
checks the first load and the first comparison at the ports; the tcm_enc unit
bench checks the comparison, the repair and the first load at tcm_enc's own
ports.

Figures not measured yet come from the run named in the row. A later change
to the architecture goes through the same kind of review before it lands.
