dmr_top interface
=================

``dmr_top`` takes symbol-rate samples from the front end on its west edge,
returns the slicer error to the front end on the same edge and sends shaped
samples to the upconverter on its east edge. Control, status, the clocks,
resets, scan and memory BIST sit on the south edge. Every output is driven by
a flop, the AXI outputs included. The meaning of the data (framing, trellis
code, output delay, start-up and shaping) is given in the dmr_top
specification.

Ports
-----

Timing gives the maximum external delay against the clock named. It is
referenced to the mean clock arrival at the port registers (section
Clock latency), and every minimum delay is 0. Latencies in this document count
clk edges from the edge at which a port register takes an input to the edge
that loads the output register.

=================  ====  =====  =====  ============  =========================================
port               dir   width  edge   timing        meaning
=================  ====  =====  =====  ============  =========================================
clk                in    1      south  8.4459 ns     core clock, 118.4 MHz
rst_n              in    1      south  asynchronous  core reset, active low
fe_sample          in    10     west   clk, 5.5 ns   sample, two's complement, valid with
                                                     fe_valid
fe_valid           in    1      west   clk, 5.5 ns   sample strobe, one cycle in 11
fe_seg_sync        in    1      west   clk, 5.5 ns   with fe_valid on symbol 0 of every
                                                     segment
fe_field_sync      in    1      west   clk, 5.5 ns   with fe_seg_sync on symbol 0 of the field
                                                     sync segment
fe_error           out   12     west   clk, 5.5 ns   slicer error, two's complement
fe_error_valid     out   1      west   clk, 5.5 ns   one cycle per symbol while segment lock
                                                     holds
uc_sample          out   12     east   clk, 3.4 ns   shaped sample, two's complement
uc_valid           out   1      east   clk, 3.4 ns   two cycles in every 11
aclk               in    1      south  16.8918 ns    AXI clock, clk divided by two
aresetn            in    1      south  asynchronous  AXI reset, active low
``s_axi_*``        both         south  aclk, 8.4 ns  AXI4-Lite slave, see below
test_mode          in    1      south  static        bypasses the reset synchronizers
scan_en            in    1      south  static        scan shift enable, opens every clock
                                                     gate but the macro clocks
scan_in            in    16     south  25 ns         scan chain inputs, shift mode only
scan_out           out   16     south  25 ns         scan chain outputs, 0 until stitching
mbist_en           in    1      south  asynchronous  runs memory BIST while high
mbist_done         out   1      south  static        BIST finished
mbist_fail         out   1      south  static        BIST found a failing macro
=================  ====  =====  =====  ============  =========================================

In scan shift clk and aclk both run at 20 MHz (50 ns), and scan_in and
scan_out get half that period. test_mode and scan_en are held constant in each
mode: both 0 in ``func`` and ``mbist``, and both 1 in ``shift``. mbist_en may
change at any time and is 1 in ``mbist``. mbist_done and mbist_fail change
once per BIST run and are read after it.

Sample input
------------

While the front end runs, fe_valid is high on exactly one cycle in 11 and
fe_sample is valid with it. The sample scale is given in the dmr_top
specification, section Framing. fe_seg_sync marks symbol 0 of every segment,
field sync segment included, and fe_field_sync marks symbol 0 of the field
sync segment together with fe_seg_sync. Two samples that are not exactly 11
cycles apart, or a missing fe_valid, drop every lock at once and increment
LOCK_LOSS. The first fe_valid after a gap of more than 22 cycles sets the slot
counter, and with it the uc_valid cadence, without a spacing check. When the
front end runs on through a core reset, this is the first fe_valid that the
port register takes after the reset releases inside the block.

Slicer error output
-------------------

fe_error is e = y - r for the symbol, where y is the equalizer output and r
the level of the slicer's decision. r is the known level instead on segment
sync symbols while segment lock holds and, while TRAIN_ENABLE is set, on the
PN511 and the three PN63 of the field sync (positions 4 to 703, the middle
PN63 only from the field after lock, once the parity is known). e is positive
when y lies above r. One LSB is one sample unit, e is rounded to the nearest
unit and saturates at -2048 and 2047. fe_error_valid is high for one cycle per
symbol while segment lock holds, 6 cycles after the edge that takes the
fe_valid of that symbol's own sample (the limit is 22). The symbol that
declares segment lock gets its fe_error_valid, and the symbol at which lock
drops gets none. Without segment lock both outputs are 0.

Upconverter output
------------------

uc_valid is high on two cycles in every 11, sample A and then sample B 5
cycles later, with the next A 6 cycles after B. The cadence runs from the
first cycles after core reset, locked or not. uc_sample carries the filter
outputs defined in the dmr_top specification, section Output shaping. Sample
A whose newest symbol is the output symbol at frame position P leaves
494,208 + 5 cycles after the edge that takes the fe_valid of the input symbol
at the same position, and its B 5 cycles later.

uc_sample is 0, with the cadence unchanged, while STATUS.MUTED is set. MUTED
is set while frame lock is low, while CTRL.MUTE is set, while the quality mute
holds (section Quality mute), and from every lock until the start-up mute ends
as given in the dmr_top specification, section Start-up and mute.

AXI4-Lite
---------

=================  ===  =====
port               dir  width
=================  ===  =====
s_axi_awaddr       in   12
s_axi_awvalid      in   1
s_axi_awready      out  1
s_axi_wdata        in   32
s_axi_wstrb        in   4
s_axi_wvalid       in   1
s_axi_wready       out  1
s_axi_bresp        out  2
s_axi_bvalid       out  1
s_axi_bready       in   1
s_axi_araddr       in   12
s_axi_arvalid      in   1
s_axi_arready      out  1
s_axi_rdata        out  32
s_axi_rresp        out  2
s_axi_rvalid       out  1
s_axi_rready       in   1
=================  ===  =====

The slave has no protection signals. It accepts one outstanding write and one
outstanding read, independently of each other. Addresses are byte addresses
of 32-bit words. Bits 1 and 0 are ignored in the coefficient ranges only, so
an unaligned address below 0x100 is unmapped. Write strobes are honoured per
byte. A write is performed once its address and data have both
been accepted, and BVALID rises only after the register has taken the value,
so a read accepted after the write response returns it. Unmapped addresses
read 0 and ignore writes, and writes to read-only registers are ignored. Both
answer OKAY. Every response is OKAY except the reset case below, which answers
SLVERR (2'b10) with read data 0.

AWREADY, WREADY and ARREADY are registered and high while their channel is
idle. Each drops at the edge that takes its handshake and rises again at the
edge that takes the response. BVALID rises 3 aclk cycles after the later of
the AW and W handshakes and RVALID 3 aclk cycles after the AR handshake, or 4
when a write was taken in the same cycle, because the write goes first. A
coefficient read first opens the equalizer's clock and then waits for its
slot, so RVALID comes 6 to 11 aclk cycles after AR, or 7 to 12 when a write
was taken in the same cycle, and a write taken meanwhile waits for it. A
restart of the front end during the wait sets the slot counter back, and
RVALID then comes at most 16 aclk cycles after AR, or 17 with a write taken in
the same cycle. Across such a restart the read returns the coefficient with
OKAY.

Registers
---------

Every register lives in the clk domain and is reset by rst_n. Counters
saturate at 0xFFFFFFFF.

===========  ==================  ======  ==========  =============================================
address      name                access  reset       content
===========  ==================  ======  ==========  =============================================
0x000        ID                  RO      0x444D5201  block identifier
0x004        CTRL                RW      0x00000008  control bits, below
0x008        STEP                RW      0x000008AA  adaptation step shifts, below
0x00C        STATUS              RO      0x00000008  status bits, below
0x010        RS_CORRECTED        RO      0           bytes corrected
0x014        RS_UNCORRECTABLE    RO      0           codewords with more than 10 errors
0x018        ENC_MISMATCH        RO      0           encoder streams that differed at a
                                                     comparison
0x01C        MBIST_FAIL_MAP      RO      0           [12:0] one bit per macro, 0 to 5 deint,
                                                     6 codeword buffer, 7 to 12 intlv
0x020        LOCK_LOSS           RO      0           lock losses
0x024        ENC_STATE_LO        RW      0           encoder state bits [31:0]
0x028        ENC_STATE_HI        RW      0           [3:0] encoder state bits [35:32]
0x02C        MSE                 RO      0           [23:0] mean squared slicer error
0x034        QUALITY             RW      0           [7:0] RUN_LIMIT of the quality mute,
                                                     0 turns it off
0x100+4k     FFE_COEF k          RO      below       feed-forward coefficient k = 0 to 31
0x400+4k-4   DFE_COEF k          RO      0           feedback coefficient k = 1 to DFE_TAPS
===========  ==================  ======  ==========  =============================================

Unlisted bits read 0. Address 0x030 stays unmapped, because the testbench
of release 1.1, which must pass unchanged, writes all ones there and expects
0 back. QUALITY takes the next word, which that testbench does not touch. Coefficients are 24-bit two's complement in Q2.22
(0x400000 is 1.0), sign-extended to 32 bits. FFE_COEF 0 resets to 0x00400000
(unity gain) and the other coefficients to 0. A feedback coefficient weights
the nominal sample value of its decision (32v + 40) and is subtracted.
Feedback addresses beyond DFE_TAPS (64 by default, 0x400 to 0x4FC) are
unmapped. MSE is an exponential average of e squared with weight 1/256,
updated every symbol that the equalizer receives. It holds 256 times the mean
of e squared, e in sample units, and an error of 256 or more in magnitude
counts as 65,535. The encoder state bits use the packing of the dmr_top
specification, section Trellis code and byte order.

======  ==============  =====  =====================================================
bit     CTRL field      reset  meaning
======  ==============  =====  =====================================================
0       ADAPT_FREEZE    0      stops every coefficient update, training included
1       MEM_VALID       0      the next output start is preloaded, and the mute
                               does not wait for the refill while set
2       MUTE            0      forces uc_sample to 0
3       TRAIN_ENABLE    1      takes the field sync's PN511 and PN63 as reference
8       CLEAR_COUNTERS  0      writing 1 clears every counter and
                               STATUS.QUALITY_SEEN, reads 0
======  ==============  =====  =====================================================

======  ==================================  =====
bits    STEP field                          reset
======  ==================================  =====
3:0     feed-forward step shift             10
7:4     feedback step shift                 10
11:8    training step shift                 8
======  ==================================  =====

======  ===============  ==================================================
bit     STATUS field     meaning
======  ===============  ==================================================
0       SEG_LOCK         segment lock
1       FRAME_LOCK       frame lock
2       FIELD_PARITY     parity of the current input field
3       MUTED            uc_sample held at 0, 1 from reset
4       STATE_LOADED     encoder state loaded since the last lock
5       MBIST_DONE       same as mbist_done
6       MBIST_FAIL       same as mbist_fail
7       OUTPUT_STARTED   the output side has started since the last lock
8       QUALITY_MUTE     the quality mute holds
9       QUALITY_SEEN     the quality mute holds, or has held since reset or
                         the last CLEAR_COUNTERS that found it clear
                         (release 1.4), below
======  ===============  ==================================================

CLEAR_COUNTERS clears RS_CORRECTED, RS_UNCORRECTABLE, ENC_MISMATCH and
LOCK_LOSS, and from release 1.4 STATUS.QUALITY_SEEN unless the quality mute
holds (section Quality mute). It leaves MSE and MBIST_FAIL_MAP alone. A codeword adds its number
of corrected bytes (0 to 10) to RS_CORRECTED or, when the decoder finds more
than 10 errors, 1 to RS_UNCORRECTABLE. MBIST_FAIL_MAP clears when a BIST run
starts.

Quality mute
------------

While frame lock holds, every codeword that the Reed-Solomon decoder cannot
correct is still sent on, so a long run of them means that the equalizer has
lost the channel although lock holds. The quality mute then silences the
output as CTRL.MUTE does. QUALITY.RUN_LIMIT (N) sets the length of the runs
that set and clear it, and N = 0 turns it off.

Each codeword that the decoder finishes has one result, as the decoder
reports it: decoded when it found the codeword clean or corrected it, and
uncorrectable when it found more than 10 byte errors. A codeword with more
than 10 errors that lies within 10 bytes of another codeword is corrected
into that one and counts as decoded, as in any bounded-distance decoder.
These are the results that RS_CORRECTED and RS_UNCORRECTABLE count, and the
quality mute takes each one clk cycle before the counters do, at most 672
cycles after the codeword's last byte leaves the deinterleaver. Results are
thousands of cycles apart, so two never arrive in one cycle. With N not 0
and frame lock high:

- While the quality mute is clear, N uncorrectable codewords in a row set it.
- While it is set, N decoded codewords in a row clear it.
- A result of the other kind restarts the run, which then counts from 0.
- The mute sets or clears at the clk edge that takes the Nth result of the
  run, and the next run counts from 0 after that edge.

The quality mute clears, and the run restarts, at the first clk edge at which
the frame lock flop is low. A result taken at the edge at which frame lock
falls still counts, so the mute can set there and clear at the next edge,
and a STATUS read can see QUALITY_MUTE for that one cycle while FRAME_LOCK
is already 0. A core reset clears the mute, the run and N when it asserts
inside the block (section Resets), and results before then count. A write to
QUALITY with WSTRB[0] set restarts the run at the clk edge at which QUALITY
takes the value, and a written N of 0 also clears the mute there. A result
taken at that same edge is lost. A write without WSTRB[0] changes nothing.
With N = 0 no result is counted, QUALITY_MUTE stays 0 and the block behaves
as it does without the quality mute.

Software polls STATUS, and the mute can set and clear between two polls (at
N = 1 it clears on the next decoded codeword), so from release 1.4
STATUS.QUALITY_SEEN keeps the news:

- It reads 1 in every cycle in which QUALITY_MUTE reads 1, and from then on,
  so a read after a span of the mute, however short, returns 1.
- A write of CTRL with WSTRB[1] set and CLEAR_COUNTERS = 1 clears it at the
  clk edge at which the counters clear, unless the quality mute holds in the
  cycle of that edge or sets at it: a mute that holds is never cleared from
  view, so QUALITY_SEEN then stays 1, and a later clear, after the mute has
  cleared, takes it to 0.
- A core reset clears it with the mute, and it reads 0 from reset. With N = 0
  from reset on, the mute never sets and QUALITY_SEEN stays 0, so the block
  reads as release 1.1 does. A write of N = 0 clears the mute but not
  QUALITY_SEEN.

The quality mute joins the output mute (STATUS.MUTED) in the cycle after the
edge at which it sets, and leaves it in the cycle after the edge at which it
clears. CTRL.MUTE joins it one cycle later than its write, through the
encoder. The output mute acts on the port registers as follows, with the
uc_valid cadence unchanged:

- Each output symbol enters the filter at the edge before the edge that loads
  its sample A, and takes the output mute of the cycle before that edge as
  its own.
- Sample A, and sample B 5 cycles later, are loaded as 0 when their symbol's
  own mute was set, or when the output mute is high in the cycle before the
  edge that loads them.
- uc_sample holds its value between loads, except that it goes to 0 at every
  edge after a cycle in which the output mute is high.

So after the quality mute sets at edge T, uc_sample is 0 from edge T + 1 on.
After it clears at edge C, the first sample that carries again is the A of
the first symbol that enters the filter at edge C + 1 or later.

The interleaver spreads every codeword over 52 output segments, so after a
clear the output still carries bytes of the last uncorrectable codewords, for
up to 52 segments. Only N of 52 or more keeps them all off the air, which the
run rule leaves to the user. Without a preload, the first codewords after
every lock hold stale deinterleaver bytes and come out uncorrectable, so a
small N can set the quality mute in the first segments after such a lock,
while the start-up mute still holds the output.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - AW before W, W before AW, or both in one cycle
     - The same write in every case. Each READY stays low from its own
       handshake until the write response has been taken.
   * - a read and a write to one register accepted in the same aclk cycle
     - The write goes first, so the read returns the whole new value.
   * - a read accepted after a write's response
     - Returns the written value, unless the hardware has changed it since.
   * - CLEAR_COUNTERS written with other CTRL bits
     - The other bits take the written values in the same write. With
       WSTRB[1] = 0 nothing is cleared.
   * - counter increment and clear in the same clk cycle
     - The clear wins and the increment is lost.
   * - CLEAR_COUNTERS while a codeword is being decoded
     - A codeword counts in the cycle its result reaches the counters, at
       most 673 cycles after its last byte leaves the deinterleaver (at 10
       errors). A result that arrives after the clear counts in full, even
       when its bytes arrived before.
   * - increment at or near saturation
     - The counter stops at 0xFFFFFFFF.
   * - AXI request while rst_n is in reset (core_req pending)
     - Every READY is low from the first aclk edge after core_req rises, so
       the request waits. A transfer accepted before then and not yet
       answered completes with SLVERR and read data 0. A write with only one
       half accepted completes with SLVERR once its other half has been
       accepted after the reset, and is not performed.
   * - AXI request while aresetn is in reset (axi_req pending)
     - Every READY is low. BVALID and RVALID fall one edge after axi_req
       rises, and no transfer accepted before is answered. A write with
       address and data both accepted is performed whole or not at all
       (either outcome is allowed). A write with one half accepted is
       dropped.
   * - VALID in the first cycle after rst_n or aresetn rises
     - READY rises at the first aclk edge after core_req drops (the 7th or
       8th clk edge after rst_n rises), or at the 7th aclk edge after aresetn
       rises. The request then completes with OKAY, against reset values
       after rst_n and against the values kept after aresetn.
   * - ENC_STATE written while the output runs
     - No effect until the next output start after a relock. Both words must
       be written before the start segment, which begins two segments after
       the field sync segment that gives lock.
   * - MEM_VALID written while the output runs
     - Acts on the mute at once, as given in the dmr_top specification,
       section Preloaded start.
   * - memory preload while running
     - The images must be in place before FRAME_LOCK rises, because deint,
       rs_dec and intlv start their SRAM accesses then.
   * - CTRL.MUTE set in the cycle the start-up mute ends
     - MUTE wins. The output stays at 0 until MUTE is cleared.
   * - QUALITY written with WSTRB[0] set while a run is counting
     - The run restarts from 0 with the new N, and the quality mute keeps its
       state, unless the new N is 0, which clears it. A result at the same
       edge is lost. A result is known only within its decode window, so a
       write that lands within that window may take effect before or after
       the result, and either outcome is allowed.
   * - the Nth result of a run at the edge at which frame lock drops, or
       after rst_n falls
     - The result counts. After lock loss the mute clears at the next edge,
       and the output is muted by the lock loss in between. After rst_n the
       core reset clears everything once it asserts inside the block.
   * - CLEAR_COUNTERS while a run is counting
     - No effect on the run, N or the quality mute.
   * - CTRL.MUTE and the quality mute together
     - The output is 0 while either holds. Clearing CTRL.MUTE leaves the
       quality mute and its run as they are, and the quality mute never changes
       CTRL.MUTE or its read-back.
   * - quality mute during the start-up mute
     - Runs count from frame lock on, also while the start-up mute holds. The
       output carries only once every mute has ended.
   * - mbist_en raised while the quality mute holds or a run counts
     - BIST leaves N, the run and the quality mute as they are. Results that
       the decoder still reports count as usual, and lock loss clears the
       mute as always. The output is valid again only after a core reset and
       a new lock, and the core reset also clears N.
   * - a STATUS or QUALITY read while the quality mute sets or clears
     - The read samples the register in one clk cycle while it is served
       (between the AR handshake and RVALID), so a read that overlaps the
       edge returns the value before or after it.
   * - CLEAR_COUNTERS written while the quality mute holds, sets or clears
     - QUALITY_SEEN stays 1 if the mute holds in the cycle of the clearing
       edge or sets at it. A mute that clears at that same edge was held in
       its cycle, so QUALITY_SEEN stays 1 then too (release 1.4).
   * - coefficient read and update of that coefficient in one cycle
     - Order free. The read returns the value before or after that update.
   * - STEP, ADAPT_FREEZE or TRAIN_ENABLE written while adapting
     - Takes effect at the first update after the write has reached the clk
       domain.
   * - mbist_en raised while the data path runs
     - BIST overwrites every macro. The output is valid again only after a
       core reset and a new lock. From mbist_en rising until that core reset
       fe_error is not valid either, while fe_error_valid still follows
       segment lock.

Resets
------

Each reset input passes through a synchronizer for assertion and release, as
described in the dmr_top specification, section Resets. The clock must run
during reset, and each reset must stay low for at least 8 cycles of its own
clock. rst_n must be low from power-up, because it also holds the SRAM clocks
shut until the flops have been reset. With rst_n alone the AXI engine stays
up, answers the transfers it had accepted with SLVERR and holds new ones off.
With aresetn alone the data path, the registers and the outputs run on.

While core reset is asserted every clk-domain output is 0, mbist_done and
mbist_fail included. mbist_en enters a two-flop synchronizer on clk, so it can
rise or fall with the clocks running. mbist_done rises at the 10,251st clk
edge after the first edge that samples mbist_en high. After a BIST run
mbist_done and mbist_fail hold their result, also once mbist_en falls, until
the next run starts or a core reset. If mbist_en falls before the end, the run
stops without mbist_done: a fall first sampled 4 or more edges before the edge
that would raise mbist_done stops the run, and one first sampled 3 or fewer
edges before it lets the run finish. Every rise of mbist_en starts a whole
run, however short the fall before it, and mbist_done then rises at the
10,251st edge after the first edge that samples the new rise.

Constraints for integration
---------------------------

The constraints drive every input except clk and aclk from an sg13g2_buf_4
and load every output with 10 fF. rst_n, aresetn and mbist_en enter two-flop
synchronizers and carry no timing relation to their clocks. test_mode and
scan_en are constant within a mode and are set by case analysis, as is
mbist_en, which is 1 in ``mbist``.

=============  ===========  =============  =============  ===========
ports          clock        input (max)    output (max)   modes
=============  ===========  =============  =============  ===========
``fe_*``       clk          5.5 ns         5.5 ns         func, mbist
``uc_*``       clk          3.4 ns         3.4 ns         func, mbist
``s_axi_*``    aclk         8.4 ns         8.4 ns         func, mbist
``scan_*``     clk or aclk  50% of period  50% of period  shift
=============  ===========  =============  =============  ===========

Clock latency
~~~~~~~~~~~~~

The port budgets are referenced to the mean clock arrival at the port
registers, which is clk at the ``fe_`` and ``uc_`` registers and aclk at the
AXI registers. aclk arrives on its own port, so the AXI ports are timed against
the clock that drives them. The chip must clock the front end's and the upconverter's
registers with the same insertion delay as our port registers, and the AXI
master's with that of our aclk port registers. Our port registers stay within
300 ps of that mean. The maximum insertion delay from each clock port to its
port registers is:

======  ====================================  =====================
corner  clk to ``fe_`` and ``uc_`` registers  aclk to AXI registers
======  ====================================  =====================
slow    2.9 ns                                2.9 ns
fast    1.3 ns                                1.3 ns
======  ====================================  =====================

The limits were set about 0.2 ns above the largest register latency of each
clock on the routed database of sign-off run F4. In the closing run F35 of
release 1.6 (our clock check with that run's SPEF of each corner) the port
registers lie at 2.479 to 2.514 ns (clk) and 2.600 to 2.611 ns (aclk) at the
slow corner, and at 0.985 to 1.004 ns and 1.104 to 1.110 ns at the fast corner.
The SRAM clocks lie about 0.5 ns earlier on purpose (1.98 ns on average at the
slow corner). Every port register lies within 0.021 ns of its clock's mean.

Hand-off views
~~~~~~~~~~~~~~

``make final views`` builds the views for chip integration in ``build/dmr_top`` and
``build/dmr_top/views``:

=============================  ==================================================================
file                           content
=============================  ==================================================================
``final.gds``                  the block with the kit's cell and macro layouts merged
``views/dmr_top.lef``          abstract: 186 signal pins, VDD and VSS on the TopMetal1 straps at
                               the north and south edges, obstructions on Metal1 to TopMetal1
``views/dmr_top_*.lib``        timing models at the slow, typical and fast corners, functional mode
``views/dmr_top.v``            final netlist without fill cells
``views/dmr_top.spef``         parasitics extracted from the routed layout
``views/dmr_top.sdc``          functional-mode constraints with the values filled in
``views/dmr_top_spares.txt``   the spare cells and their tie nets
=============================  ==================================================================

The timing models include the block's own clock tree, so their input hold and output delay are those
of a chip clock that arrives at our ports with the insertion delay given above. Against a chip clock
that is not balanced to it, they ask for 1.3 to 2.4 ns of input hold at the slow corner
(fe_sample[0], over the table's slews). The kit's
extraction rules hold a single nominal model, so one SPEF serves every corner.

The setup and hold arcs of the models already contain the functional SDC's 5% derates. The
clock-to-output and clock tree arcs are nominal, and no arc contains clock uncertainty. The chip
therefore applies its own uncertainty and its cell and net derates, which leave setup and hold checks
alone, and counts nothing twice.

Every figure of a model must agree with the flat timing of the routed block at the same corner
within 10 ps: input setup and hold and the earliest and latest clock-to-output of each bit and edge,
and the earliest and latest clock tree path of clk and aclk. The flat timing reads the hand-off
netlist, SPEF and constraints, with every port delay at 0 and without the uncertainty that the
models leave out. The tolerance covers the interpolation between the tables' load columns of 1.1 and
23.4 fF around the chip's 10 fF, which moved clock-to-output by up to 3 ps in the record Hand-off
view checks, and it is small against the 50 ps of hold and 250 ps of setup uncertainty that the chip
adds. An input setup or hold figure may exceed the flat one by up to 50 ps, because a model that asks
for more than the block needs is safe for the chip. In release 1.1 the hold figures of s_axi_arvalid,
s_axi_awvalid and s_axi_wvalid did so, by up to 40.6 ps at the slow corner (view checks of the closing
run F13), because the model generator timed a multiplexer select and its inverse as switching together.
The models time them one at a time, as sign-off does, and every figure agrees within 2.8 ps (view
checks of the closing run F35).
