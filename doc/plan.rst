dmr_top specification
=====================

``dmr_top`` is the regenerative data path of an 8-VSB on-channel repeater. It
takes the front end's symbol-rate samples, equalizes and trellis-decodes them,
deinterleaves the bytes and corrects them with the Reed-Solomon (207,187)
code, then interleaves and trellis-encodes them again and sends a
root-raised-cosine shaped copy of the main station's signal to the
upconverter. The data stays randomized, so it is neither derandomized nor
RS-encoded again. The block is built in IHP SG13G2 and clocked at 118.4 MHz,
which gives every symbol exactly 11 cycles.

We keep the block as one flat level. A partition boundary would cut either the
equalizer's decision loop or the SRAM read paths, which are the two tightest
budgets, and a whole layout of about 68,000 instances and 13 macros still runs
in minutes.

Ports, registers and the outcome of colliding requests are given in dmr_top
interface.

Units
-----

Each unit is one or more modules, one module a file. SRAMs, clock gates and
synchronizers sit behind the wrappers ``sram_512x16``, ``clock_gate``,
``reset_sync`` and ``sync_bit``.

===================  ===========================================================
unit                 function
===================  ===========================================================
fe_if                west port registers, slot counter, input segment and field
                     counters, lock state
timebase             output frame position and uc_valid cadence
eq_top               32-tap feed-forward section (eq_ffe) in three lanes of 11
                     slots, ``DFE_TAPS``-tap feedback section (eq_dfe) in
                     ceil(DFE_TAPS/11) lanes, slicer and LMS (eq_slice),
                     fe_error port register
trellis_dec          12 interleaved 8-state trellises on one shared
                     add-compare-select engine, traceback depth 2, decisions
                     back to the history, byte assembly, state export
deint                52-branch convolutional deinterleaver in six SRAMs
rs_dec               syndromes, inversionless Berlekamp-Massey, Chien search and
                     Forney, four-codeword buffer in one SRAM
intlv                52-branch convolutional interleaver in six SRAMs
tcm_enc              12 trellis encoders with precoder, 8-level mapping with
                     pilot, sync insertion, state load and comparison, mute
rrc                  polyphase root-raised-cosine filter at two samples per
                     symbol, ``uc_`` port register
ctrl_axi, ctrl_regs  AXI4-Lite engine (aclk), register file (clk)
mbist                March C-, solid and alternating background, over all 13
                     macros in parallel
gate_ctrl            registered level-1 clock gate enables
===================  ===========================================================

``DFE_TAPS`` is the size lever, and 64 to 160 taps are accepted. The default
is 64 taps (6 lanes), which covers about 5.9 us of echo at 92.9 ns a symbol.
We chose the low end because synthesis came out far above the planned size
(section Sizes and margins). The feed-forward cursor is tap 0, the newest
sample, because the slicer error must leave within 22 cycles of its own
sample. Pre-echoes are therefore outside the equalizer's reach.

Framing
-------

A field has 313 segments of 832 symbols. Segment 0 is the field sync segment
and segments 1 to 312 carry data segments 0 to 311. Every segment begins with
four segment sync symbols (+5, -5, -5, +5). A data segment carries 828 data
symbols at positions 4 to 831, which hold 207 bytes.

A symbol level is v = 2z - 7 for the level index z = 0 to 7, and the pilot adds
1.25 to every symbol. The front end scales its samples as
x = round(32 (v + 1.25)), so the nominal levels after the channel lie at
32v + 40 within a sample range of +-511.

The field sync segment carries:

==========  ================================================================
positions   content
==========  ================================================================
0 to 3      segment sync
4 to 514    PN511
515 to 577  PN63
578 to 640  PN63, inverted when the field parity is 1
641 to 703  PN63
704 to 727  VSB mode bits 0000 1111 0101 1010 0101 1010
728 to 819  reserved, alternating +5 and -5 starting with +5
820 to 831  precode, the last 12 data symbols of data segment 311 of the
            previous field
==========  ================================================================

The regenerated field sync carries the mode bits and the reserved symbols as
listed. The mode bits have not been checked against ATSC A/53 Part 2, since no
copy of the standard was at hand, so it is open whether they are the standard's
bits for 8-VSB. The receiver takes neither the mode bits nor the reserved symbols that
it receives as a reference, and lock does not use them.

PN and mode bits map 0 to -5 and 1 to +5. The sequences are those of ATSC A/53
Part 2, sent in the order that the standard lists them. PN511 comes from
x^9+x^7+x^6+x^4+x^3+x+1 with the preload 010000000 and PN63 from x^6+x+1 with
the preload 100111. The standard sends each from the register's last stage, so
the preload comes out backwards first and the sequences begin:

=====  ==============================================
PN511  0000 0001 0111 1111 1100 1010 1010 1110 ...
PN63   1110 0100 1011 0111 0110 0110 1010 1111 ...
=====  ==============================================

The package ``dmr_pkg`` holds the generators and the known levels of positions
4 to 819, and the RTL and the testbench both use it. The unit bench of
``tcm_sync`` builds the sequences on its own from the listed bits and the
generator polynomials.

The field parity is 0 in a field whose middle PN63 is not inverted and 1
otherwise. It alternates every field.

Lock
~~~~

fe_if declares segment lock on three fe_seg_sync flags exactly 832 symbols
apart. A fe_field_sync while segment lock holds sets the segment counter to 0.
fe_if then correlates the signs of the slicer decisions with PN63 over the
first PN63 (positions 515 to 577) and the middle one (578 to 640). The parity
is 1 when the two correlations disagree, so it does not depend on the polarity
of the decisions. Frame lock and the parity are declared at position 700 of
the same segment, and the parity toggles at every later field start.

Lock drops at all levels at once when two expected segment syncs in a row are
missing or when two samples are not exactly 11 cycles apart (a missing fe_valid
counts). A field sync flag that disagrees with the segment count, once that
count is known, counts as a missing segment sync. Every loss increments
LOCK_LOSS.

Segment lock therefore takes two to three segments, and frame lock follows at
position 700 of the next field sync segment. frame_lock rises one cycle after
the west port register takes the fe_valid of that symbol.

Trellis code and byte order
---------------------------

Twelve encoders share the data symbols. Data symbol k (0 to 827) of data
segment s (0 to 311) belongs to encoder ``e = (k + 4*(s mod 3)) mod 12``.
Encoders advance on data symbols only, never on segment sync or the field sync
segment.

Each encoder takes whole bytes of four symbols, with the dibits (b7 b6),
(b5 b4), (b3 b2), (b1 b0) in that order. In a dibit x2 is the first bit and x1
the second. Byte n of the field's interleaved stream (n = 0 to 64,583) goes to
the encoder that starts a new byte next in symbol order. At a field start
every encoder is at a byte boundary and begins its first byte at its first
symbol, so bytes 0 to 11 go to encoders 0 to 11 and byte 12 goes to encoder 0
again at symbol 48. An encoder takes 69 symbols of every segment, so all
twelve are at a byte boundary together only every fourth data segment, at the
indices that are multiples of 4.

With input (x2, x1) and state (p, s1, s0) an encoder computes per symbol::

   z2 = x2 ^ p     z1 = x1          z0 = s0
   p' = z2         s1' = s0         s0' = x1 ^ s1

and sends level index z = 4 z2 + 2 z1 + z0. This is the code of ATSC A/53 Part
2, in which x1 reaches z0 through one delay. The 36 state bits are packed with
encoder e at bits [3e+2:3e], p in the top bit and s0 in the bottom bit. The
state export, the comparison and ENC_STATE all use this order.

Interleaver pair and codewords
------------------------------

**deint.** Byte n goes to branch j = n mod 52, which holds in every field
because 64,584 = 52 x 1242. Branch j is a FIFO of L_j = 4(51 - j) bytes, and
branch 51 passes straight through. For every byte the unit reads the old byte
at slot ptr_j, writes the new byte into the same slot and advances ptr_j modulo
L_j. Slot k has the byte address base_j + k, where base_j is the sum of L_i
over i < j, and the branches fill 5,304 bytes. The output index equals the
input index n and carries the original byte n - 10,608.

**rs_dec.** Since 10,608 = 51 x 207 + 51, codewords start at n = 51 mod 207 in
the deinterleaved stream. The codeword number, which is the original data
segment index, is ``c = (floor((n - 51)/207) - 51) mod 312`` and counts on
across field starts. Bytes 0 to 50 after a restart belong to a codeword that
began before it. They are neither decoded nor written to the buffer. The
codeword buffer holds four codewords in slot c mod 4 at byte address
208 x slot + position: the one arriving, the one being decoded, the one leaving
and one segment of slack. A codeword leaves only after its decode has finished,
corrected, or unchanged and counted when it has more than 10 errors.

**intlv.** Output byte u takes its input Din(u) = original byte u (codeword
u div 207, position u mod 207) from the codeword buffer. Branch j = u mod 52
holds L_j = 4j bytes at base_j = 2j(j - 1), again 5,304 bytes, with the same
read-then-write access. Branch 0 passes straight through.

Both units map byte address A onto their six macros the same way: word = A >> 1,
macro = word >> 9, address = word & 511 and lane = A & 1, with lane 0 in bits
7:0. A write masks the other lane.

On frame lock every deint pointer restarts at 0 at data byte n = 0 of the
field whose sync segment declared lock, and rs_dec takes its codeword phase
from the same point. The intlv pointers restart at the output start.

Output frame and delay
----------------------

The output frame is the input frame delayed by exactly 54 segments (44,928
symbols, 494,208 cycles), measured at the tcm_enc output ahead of the RRC. For
every symbol out_seg = (in_seg - 54) mod 313 and out_sym = in_sym. The output
field parity equals the input's while in_seg >= 54 and is inverted otherwise.

Codeword c must be complete and decoded before the interleaver reads its first
byte at output byte u = 207c. Its last byte leaves the deinterleaver at input
byte 207c + 206 + 10,608, and output byte 207c comes 54 segments after input
byte 207c. The budget is counted in segments of time (one segment is 9,152
cycles):

==================================================================  ========
contribution                                                        segments
==================================================================  ========
interleaver pair, 10,608 bytes at 207 bytes a data segment          51.246
rest of the codeword after its first byte, 206 bytes                0.995
field sync segment inside the span, worst case                      1
RS decode after the last byte, 671 cycles at 10 errors              0.073
equalizer, trellis decoder, byte assembly, deinterleaver and the    0.187
tcm_enc read-ahead of 22 to 24 staged bytes
margin, 4,561 cycles                                                0.498
total                                                               54
==================================================================  ========

The field sync segment enters because the pair counts data bytes only while
both frames also carry a field sync segment every 313 segments. We round up to
a whole number of segments so that out_sym = in_sym and the output repeats the
main station's symbols at the same frame position. The margin comes from
workload_full, whose codewords 261 to 265 all span the lock field sync and
carry 10 errors each. The interleaver reads the first byte of each of them
4,561 cycles after its decode ended, and the row above the margin is what the
other rows leave for the rest of the chain.

The delay beyond the pair is 54 - 51.246 = 2.754 segments, under the limit of
three. The port registers add a few cycles (section Pipeline schedule), and
the filter's centre tap lies 12 symbols behind its newest symbol (about 0.015
segment), which keeps the total under three. Every preloaded testbench run
checks the constant.

Start-up and mute
-----------------

After frame lock the output side (interleaver pointers, tcm_enc byte staging
and encoders) starts at the first output data segment whose index is a
multiple of 4 and which begins at least one full segment after the start of
the input field sync segment. Lock is always declared in the field sync
segment (in_seg 0), where the output is at out_seg 259 (data segment 258).
The start is therefore always data segment 260 (out_seg 261), two segments
after the input field sync segment begins. The one-segment minimum covers the
lock at position 700 and the filling of the 24-byte staging buffer. At the
start u0 = 260 x 207 = 53,820 = 52 x 1035, so every intlv pointer restarts at
0 with branch 0. Before the start tcm_enc feeds 0 (no pilot) to the RRC.

uc_sample is 0 while frame lock is low, while CTRL.MUTE is set, or while
tcm_enc is muted. The uc_valid cadence continues in every case. tcm_enc ends
its mute in one of two ways:

- Preloaded (CTRL.MEM_VALID set). tcm_enc loads the 36 state bits from
  ENC_STATE at the start segment and unmutes from the first RRC output whose
  newest input symbol is symbol 0 of the start segment.
- Not preloaded (MEM_VALID clear). tcm_enc unmutes only after 10,608 bytes
  were read from the interleaver since its restart and the encoder state was
  loaded from the first valid export after lock, and then only from symbol 0
  of the next field's first data segment. The load comes after the last data
  symbol of a field, so that symbol and the field sync's 12 precode symbols,
  which repeat the last data symbols, were encoded from the unloaded state.

State export, load and repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

trellis_dec exports the 36 state bits after the last data symbol of data
segment 311, once per field. The export is valid only if frame lock held
through that whole field end. tcm_enc keeps it until the output reaches the
end of data segment 311, 54 segments later, and then:

- loads it when no state has been loaded since lock,
- otherwise compares it with its own 12 states, adds the number of differing
  streams to ENC_MISMATCH, and reloads from the export every stream whose
  difference (XOR) equals its difference at the previous comparison.

A single difference can come from a decoding error in the export itself, so
only a difference that repeats is repaired. A field end without a valid export
passes without load or comparison. The ENC_STATE load of a preloaded start
counts as the first load, so after such a start the lock field's export is
compared.

The first valid export comes at the end of the lock field, and the output
reaches it 367 segments (about 3.36 million cycles) after the lock field's
sync segment began. An output that is not preloaded stays muted that long, so
every run shorter than that must preload. From output byte 10,608 of the lock
field on, long before that load, the interleaver holds only bytes decoded from
the refilled deinterleaver.

Without preload the codewords leaving the deinterleaver in the first 10,608
bytes after lock are built from stale memory. They are decoded and counted
like any other, so the RS counters normally rise after such a lock. Software
clears them once STATE_LOADED is set.

Preloaded start
~~~~~~~~~~~~~~~

A preloaded run supplies the memory contents and the encoder state that a run
locked since the previous field would hold at the start. Indices below count
bytes continuously, with 0 at data byte 0 of the lock field and negative
values in the previous field.

================  =============================================================
item              content
================  =============================================================
deint 0 to 5      slot k of branch j holds input byte 52(k - L_j) + j, with
                  L_j = 4(51 - j)
codeword buffer   slot 0 holds codeword 260 of the previous field as
                  transmitted, because its first bytes arrived before the
                  restart
intlv 0 to 5      slot k of branch j holds original byte u0 + 52(k - L_j) + j
                  of the output field, with L_j = 4j
ENC_STATE         the 36 encoder states just before the first data symbol of
                  output data segment 260
================  =============================================================

tcm_enc loads ENC_STATE once, at the start, and later writes take effect at
the next start after a relock. MEM_VALID is different, because the mute reads
it on every cycle. Cleared before the interleaver has delivered 10,608 bytes
since its restart, about 51 segments after OUTPUT_STARTED rises, it mutes the
output until then. Set on a started output that was not preloaded, it unmutes
that output at once. Software therefore clears MEM_VALID no earlier than 51
segments after OUTPUT_STARTED, so that a relock falls back to the rule without
preload.

Quality mute
~~~~~~~~~~~~

Release 1.2 adds a mute for a channel that has gone bad while lock holds. Its rules and register are
given in dmr_top interface, section Quality mute. It is built from three parts:

- rs_dec toggles a new flag, decoded, at the edge at which a codeword's decode ends without failure
  (a zero syndrome check, or the end of the correction), at the same edge that loads corrected_inc. A
  toggle returns to nothing, so the unit's clock request needs no new term.
- ctrl_regs holds QUALITY.RUN_LIMIT on its configuration gate, and the run count, the quality mute and
  its copy of the decoded flag on its counter gate, whose enable gains the run's change condition: a
  write of QUALITY with WSTRB[0], a decoded toggle not yet seen, the decoder's uncorrectable pulse, or
  frame lock low while the mute or the count is not clear. The copy of the decoded flag follows every
  toggle, also while N is 0 or lock is low, so the gate opens for one cycle a codeword. The
  uncorrectable pulse is taken straight from rs_dec, so both kinds of result reach the run one cycle
  ahead of the counters.
- dmr_top adds the quality mute to the output mute that the rrc and STATUS.MUTED read, beside the
  encoder's mute and the lock term. CTRL.MUTE keeps its path through tcm_enc.

The run count is 8 bits and counts up to N - 1. It counts uncorrectable results while the mute is clear
and decoded results while it is set, so one counter serves both runs. Results are thousands of cycles
apart, and an assertion in ctrl_regs checks that the two kinds never meet in one cycle. Runs of the
largest N take millions of cycles at the top, so a unit bench of ctrl_regs drives the decoded flag and
the uncorrectable pulse directly and covers N up to 255.

Output shaping
--------------

tcm_enc hands the RRC one value per symbol, s = 4v + 5 (the level with pilot,
sync symbols included) once started and 0 before. It sends s in six bits as
(4v + 5) mod 64, so v = 7 arrives as -31, and the RRC takes the level back
from it. Since 4v + 5 is odd, 0 never stands for a level. The filter has 49
coefficients h[0..48], scaled by 512::

   0, 2, -2, -2, 3, 0, -4, 2, 6, -5, -8, 9, 10, -15, -11, 23, 13, -36,
   -14, 57, 15, -104, -16, 324, 528, 324, -16, -104, 15, 57, -14, -36,
   13, 23, -11, -15, 10, 9, -8, -5, 6, 2, -4, 0, 3, -2, -2, 2, 0

For each new symbol n it forms A = sum over i = 0..24 of h[2i] s(n - i), then
B = sum over i = 0..23 of h[2i+1] s(n - i). Each result is (acc + 16) >>> 5,
saturated to -2048 to 2047. Since h[0] and h[48] are zero, A(n) needs only
s(n-1) to s(n-23), and B(n) needs s(n) only through h[1] = 2, so 23 history
entries serve both sums. While s(n-1) is the newest entry, four lanes of six
entries form A(n) and B(n) without its term 2 s(n) in steps 1 to 6, the six
cycles after s(n-1) entered the history (the 24th lane position adds 0). In
each step a lane looks its entry's products for A and B up in constant tables,
indexed by the step and the entry's level, and adds them to its two
accumulators in the same cycle. Step 1 loads the accumulators with the
product and the rounding constant (lane 0 only) instead of adding. There is
no product or level register between the history and the accumulators, so
the accumulators are the only lane registers, loaded in six cycles of 11, and
outside the six steps the lookup sees the value 0, so that the tables stay
still. The lane sums follow in two adder levels in the 9th and 10th cycle
after the history load. When s(n) arrives, A(n) is rounded and saturated,
and B(n) takes 2 s(n) from the arriving value before its rounding. A leaves at the end of the next slot 3 after the
symbol and B at the end of the following slot 8, so uc_valid is high on two
cycles in every 11, 5 and 6 cycles apart. The cadence comes from the slot
counter and runs while muted and idle.

Pipeline schedule
-----------------

The slot counter drives one fixed schedule and no unit stalls. Edge 0 below is
the clock edge at which the west port register takes fe_valid, and every
register is listed at the edge that loads it. Slot 0 is the cycle after
edge 1.

=============================================  ========================  ====
register                                       signals                   edge
=============================================  ========================  ====
west port register in fe_if                    ``fe_`` inputs            0
symbol registers in fe_if                      sample, sym_stb           1
output frame strobe in timebase                out_stb                   2
filter operands, first stage of c0 x(n)                                  2
products c0 x(n) and b1 d(n-1)                                           3
partial sums of both sections                                            4
y(n) = P(n) + c0 x(n) - b1 d(n-1)                                        5
decision d(n) into the history, error e(n)     eq_valid                  6
west port register on the port group clock     fe_error, fe_error_valid  6
tcm_enc symbol register                        sym_valid, sym_value      3
east port register, sample A                   uc_sample, uc_valid       5
east port register, sample B                   uc_sample, uc_valid       10
=============================================  ========================  ====

The last three rows carry the output symbol at the same frame position, 54
segments earlier. P(n) is the partial sum of symbol n from stored data
(feed-forward taps 1 to 31, feedback taps 2 and up). The lanes form it during
symbol period n-1, 11 products per lane, in a registered adder tree. When x(n)
arrives only c0 x(n) and b1 d(n-1) remain. b1 d(n-1) is a shift-and-add
product of the coefficient and the level of the decision, which the first
feedback tap reads from the history in slot 1.

The decision loop runs from the history entry of d(n) (edge 6) through the b1
product (edge 14), the partial sum (15) and y(n+1) (16) back to the history
entry of d(n+1) at edge 17. It holds four registers and closes in exactly one
symbol. A decision waits 8 cycles in the history before the first feedback tap
reads it, and an assertion in eq_dfe checks that read.

Every decision history entry is first written with the slicer's decision.
trellis_dec then writes back its own decision for data symbol j, addressed by
its sym_count tag, once the stream of j has two more data symbols and all
three were sliced with the frame position known (field_known) in one field.
The second of them comes 24 symbols after j in mid-segment and 36 across a
segment sync, and the write-back lands at the end of slot 6 of the period
after it, the period of symbol j + 25 or j + 37. Across the field sync the
distance is 856 or 868 symbols, beyond the feedback span, so those decisions
are dropped and the taps read slicer decisions for the last symbols of data
segment 311. Precode symbols are never written back. A write-back wins over a
slicer write or a lane transfer to the same entry in the same cycle. A lock
loss clears the decoder's record of which streams it tracks, so after every
lock, the first and each later one, a stream starts from equal metrics and
decodes its precode symbol as one extra step. On these first steps the decoder
can return a wrong level. The decoder's branch metric, tie rule and
traceback decision are not specified.

Segment sync symbols enter the history as their known levels from the symbol
that declares segment lock on, which is the third sync itself. While
TRAIN_ENABLE is set, the PN511 and the three PN63 of the field sync (positions
4 to 703) enter as known levels too, the middle PN63 only once the parity is
known, from the field after lock. The mode bits, the reserved symbols and the
precode symbols enter as slicer decisions, because a station may send other
levels there.

The LMS update with e(n) runs in the symbol period after symbol n, from slot 2
for the feed-forward taps and one cycle later for the feedback taps, and ends
early in the period after that. It reads the histories at the matching older
position, so e(n) is paired with x(n-k) and d(n-k) while samples arrive
without a gap (section Gaps in the input gives the exceptions). The step is
2^-shift with the shifts from STEP. The training step applies to every symbol
with a known level as above. The equalizer adapts decision-directed on every
sample that it slices, before lock too. ADAPT_FREEZE stops every update,
training included, by holding the enables of the update registers, which
synthesis turns into clock gates. After a core reset every coefficient is back
at its reset value, and adaptation starts again from the second sample.

Fixed timing between units:

=====================================  ==============================================
transfer                               timing
=====================================  ==============================================
SRAM wrapper read                      request from flops in cycle t, macro samples
                                       at the edge ending cycle t, dout valid in
                                       cycle t+2
intlv to rs_dec (cwb_rd_req)           on slot 1 only, data exactly 4 cycles later
tcm_enc to intlv (ob_req)              on slot 0 only, answer within 10 cycles
coefficient readback (coef_rd_req)     acknowledge 2 to 12 cycles later, up to 22
                                       when the front end restarts meanwhile
tcm_enc to RRC (sym_valid)             one cycle after out_stb
=====================================  ==============================================

Equalizer arithmetic
~~~~~~~~~~~~~~~~~~~~

The equalizer computes in integers, and the rules below fix its outputs bit
for bit while every decision that trellis_dec writes back equals the slicer's
decision for that symbol. c_k and b_k are the 24-bit Q2.22 coefficients as
FFE_COEF and DFE_COEF read them, x is the fe_sample value, and a decision
history entry holds a level index L from 0 to 7, whose nominal sample value
is 32v + 40 = 8(8L - 23). Every division rounds down.

Each product uses bits 23:8 of its coefficient. The sum of symbol n is formed
in units of 1/64 sample with an offset of 216.5 sample units (13,856) and
wraps at 20 bits::

   S(n) = 13856 + sum of floor(floor(c_k / 256) x(n-k) / 256),  k = 0 to 31
                - sum of floor(floor(b_k / 256) (8 L(n-k) - 23) / 32),  k = 1 to DFE_TAPS

   S(n) taken as a signed 20-bit value,  q = floor(S(n) / 64)

q is floor(y + 216.5) for the equalizer output y in sample units. The slicer
and the error follow from q:

=========  ================================================================
quantity   rule
=========  ================================================================
decision   0 for q < 0, 7 for q > 511, floor(q / 64) otherwise
reference  r = the known level where one applies, the decision otherwise
error      e = q - 64r - 32, saturated to -2,048 and 2,047
=========  ================================================================

The decision thresholds therefore lie at y = 64L - 216.5 for L = 1 to 7, half
a unit below the midpoints between the nominal levels. The error is
floor(y - (32v + 40) + 0.5) for the reference level v, so a value halfway
between two units rounds up.

The update with e(n) uses the shift s from STEP, the training shift when the
symbol's reference is a known level, and saturates every coefficient at 24
bits:

============  =================================================================
section       new coefficient
============  =================================================================
feed-forward  c_k - floor(e(n) x(n-k) 2^(8-s) + 0.5)
feedback      b_k + floor((g (8 L(n-k) - 23) + 8) / 16), where g is e(n) 2^(15-s)
              saturated to 19 bits (-262,144 to 262,143)
============  =================================================================

Without the saturation of g the feedback change is floor(e(n) w 2^(8-s) + 0.5)
for the sample value w of the entry, the same law as in the feed-forward
section. g saturates only for shifts below 8. After a core reset the
feed-forward history holds 0 and the decision history level 3 (sample value
8).

y(n) uses coefficients updated with the errors up to e(n-3). Feed-forward taps
with k mod 11 = 9 or 10 (9, 10, 20, 21, 31) and feedback taps with
k mod 11 = 10 or 0 (10, 11, 21, 22 and so on, up to 54 and 55 at 64 taps) see
only the errors up to e(n-4). The filter reads them in the same slot in which
the update with e(n-3) writes them, and the read comes first. Both delays
count symbol periods in which the equalizer clock runs, with or without a
sample; section Gaps in the input gives the count across an idle stretch.

A write-back reaches a feedback read that comes after it. For entry j this is
the filter read from tap 26 on and the update read from tap 24 on when the
write-back lands in period j + 25, and from taps 38 and 36 on when it lands in
period j + 37.

MSE is updated at the end of slot 6 of every period with a slice::

   MSE = MSE - floor(MSE / 256) + e^2,  e^2 counted as 65535 unless -255 <= e <= 255

Gaps in the input
~~~~~~~~~~~~~~~~~

A symbol period without a sample slices nothing, and neither history nor the
tag index advances. A single missing fe_valid leaves the equalizer's clock
running, and the next sample is filtered as if the missing one had never been
sent. The updates with the last error before the gap, e(n), run in the period
without a sample and early in the next one, and read both histories one
position short: every tap pairs e(n) with x(n-k-1) and d(n-k-1). The feedback taps with
k mod 11 = 10 read their data for e(n-1) in slot 1 of that period and pair it
with d(n-k-2) in the same way. Each missing sample therefore costs one
misaligned update per tap and two on those feedback taps, and lock drops at
that sample anyway.

The level-1 enable of the equalizer is registered from sample presence, so its
gate closes when fe_valid pulses are more than 22 cycles apart (two or more
missing samples), unless a coefficient read or BIST holds it open. Counting
edges from the one at which the west port register takes the last sample, the
last equalizer edge is edge 24. The updates of e(n) still due then, to the
feed-forward taps with k mod 11 = 9 or 10 and the feedback taps with
k mod 11 = 0, 1 or 10, wait for the gate.

When the next sample arrives, the enable rises at edge 2 of that sample and
the first equalizer edge is its edge 3, after the slot 0 in which the sample
would have entered the history. The first sample after an idle stretch or a core reset is
therefore neither stored, filtered nor adapted on, and equalization starts
with the second. The waiting updates are written in slots 1 to 3 of the first
sample's period, where the feedback taps with k mod 11 = 10 pair e(n) with
d(n-k-2). The second sample's filter reads the feed-forward taps with
k mod 11 = 9 or 10 and the feedback taps with k mod 11 = 0 or 10 before these
writes and the feedback taps with k mod 11 = 1 after them, so through the
former e(n) first reaches the third sample's output. The histories keep what they
held before the stretch.

When the front end runs on through a core reset, the first sample is the first
fe_valid that the west port register takes after the reset releases inside
the block. fe_if takes it as the first sample after a gap of more than 22
cycles, so it sets the slot counter and is neither stored, filtered nor
adapted on.

A coefficient read during the stretch opens the eq gate in whatever slot the
read comes, but not the gate of the update registers, whose enable has no read
term (section Clocking). The waiting updates keep waiting, and a read never
changes a coefficient. A read that holds the gate open over the slot 0 of the
first sample after the stretch does not let the equalizer take that sample
either, because the equalizer counts its own edges since the last sample's
slot 0 and leaves out a sample that comes once the count has reached 22, the
last edge of the gate's presence window. The count starts at 22 after a core
reset and holds there. Every sample, taken or left out, restarts it from the
edges already gone since that sample's slot 0, also when the closed gate hid
that slot, so equalization starts with the second sample after a stretch. A
restart during a read sets the slot counter back, so the read can wait up to
10 cycles longer for its slot.

Two operands are kept for periods without a sample. The feedback lanes
transfer their entries in slot 2 of a period with a sample only, so in a
period without one lanes 1 and up take the entry for the filter and the update
from the next lane, and the last lane from the entries that have left it. The
update of the feed-forward taps with k mod 11 = 9 takes its sample from a
register loaded in slot 0, which a read's edges load again with the same
sample.

Memory map
----------

Thirteen RM_IHPSG13_1P_512x16_c2_bm_bist macros (512 words of 16 bits,
1,024 bytes) carry the three buffers. The index is the bit in MBIST_FAIL_MAP.

=====  =======================  ================================  ==========  ==========
index  instance                 content                           bytes used  words used
=====  =======================  ================================  ==========  ==========
0      u_deint/g_ram[0].u_ram   deint branches 0 to 5             1,024       512
1      u_deint/g_ram[1].u_ram   deint branches 5 to 11            1,024       512
2      u_deint/g_ram[2].u_ram   deint branches 11 to 18           1,024       512
3      u_deint/g_ram[3].u_ram   deint branches 18 to 26           1,024       512
4      u_deint/g_ram[4].u_ram   deint branches 26 to 41           1,024       512
5      u_deint/g_ram[5].u_ram   deint branches 41 to 50           184         92
6      u_rs/u_cwbuf             four codeword slots of 208 bytes  832         416
7      u_intlv/g_ram[0].u_ram   intlv branches 1 to 23            1,024       512
8      u_intlv/g_ram[1].u_ram   intlv branches 23 to 32           1,024       512
9      u_intlv/g_ram[2].u_ram   intlv branches 32 to 39           1,024       512
10     u_intlv/g_ram[3].u_ram   intlv branches 39 to 45           1,024       512
11     u_intlv/g_ram[4].u_ram   intlv branches 45 to 51           1,024       512
12     u_intlv/g_ram[5].u_ram   intlv branch 51, end              184         92
=====  =======================  ================================  ==========  ==========

A branch that is listed in two macros continues across the boundary. Inside
each wrapper the macro is named u_macro, A_DLY is tied to 1, A_BIST_EN follows
bist_active and A_BIST_BM is all ones. A_MEN is high only on a cycle that
reads or writes that macro. deint and intlv each access one macro twice per
byte (read, then masked write). The codeword buffer takes one write per
arriving byte, one read per interleaver request and, for every corrected byte,
one read and one masked write of its word. The interleaver's read owns the
cycle after slot 1, and arriving bytes go before corrections.

Clocking
--------

``clk`` runs at 118.4 MHz (8.4459 ns). ``aclk`` is the chip's divide-by-two of
clk, delivered on its own port with its rising edges on every other clk rising
edge. Both clocks are defined from the same origin, so every path between them
is timed as synchronous and needs no synchronizer. In scan shift both ports
run at 20 MHz.

clk has a two-level gating tree built from ``clock_gate`` (sg13g2_slgcp_1,
SCE on scan_en but at the macro clocks). Level 1 is one gate per unit. Level 2 gates register groups:
each register-file word and each pipeline stage with its own enable, which
synthesis turns into gates, and in every SRAM wrapper one gate for the macro
clock (A_CLK and A_BIST_CLK share it) and one for the dout capture flops.
The macro clock gate has its SCE tied low and scan_en in its enable, so it
stays shut in scan shift (section Scan).

Level-1 enables from gate_ctrl. Every term is registered there except the
active outputs of the byte-rate units and the store requests of the trellis
decoder and the equalizer:

=======================================  ==================================================
unit                                     enable
=======================================  ==================================================
fe_if, timebase, gate_ctrl               always on
ctrl_regs transfer, configuration,       the group's own change condition, see below
counters
eq                                       samples_present or seg_lock or a coefficient
                                         read or mbist_on
eq update path                           samples_present or seg_lock or mbist_on, while
                                         ADAPT_FREEZE is clear or an update is pending
eq histories                             the eq term, while the eq's history_active
                                         is high
trellis                                  field_known or frame_lock, held four cycles
                                         after frame_lock drops, or mbist_on
trellis stores                           the trellis term, while the trellis's
                                         store_active is high
deint, rs, intlv, tcm                    the unit's active, while the trellis term holds
rrc datapath                             as trellis, or started, or mbist_on
mbist                                    mbist_en after its synchronizer, or mbist_on
port group                               held at 1
=======================================  ==================================================

The port registers (``fe_`` inputs, fe_error, fe_error_valid, uc_sample,
uc_valid, mbist_done, mbist_fail) sit behind gates whose enables are held high, at the same depth as
every other register, so their clock arrives within 300 ps of the mean. While
lock is low the output registers are cleared rather than stopped. The units
behind frame lock are clocked from the field sync segment on, so that they see
lock_pulse, and keep their clock for four cycles after frame_lock drops, which
clears their outputs and drains the SRAM requests already issued. The rrc runs
from lock on, so that the zero symbols sent before the start flush its
history. A coefficient read opens the eq gate for its duration. The target is
90% or more of all flops behind a gate. Our own count on the routed netlist
of the closing run F13 is 98.2% of 10,005 flops, with 87.5% behind two levels
and 742 level-2 gates.

The equalizer's update registers (the error registers, update products,
feedback level operands and every coefficient) have a level-1 gate of their
own beside the eq gate. Its enable is the eq enable without the coefficient
read term, and the eq's adapt_open, which is high while ADAPT_FREEZE is clear
or while either section still holds an error, product or delta valid flag.
With the freeze set and every flag clear, no update register can change, and
the filter keeps reading the held coefficients. A coefficient read opens only
the eq gate, so the updates left pending when the samples stopped cannot
write while the read runs in an arbitrary slot. While no update is due, the
feed-forward update multiplier's sample operand is zero, so that it stays
still while the filter operands go on changing.

ctrl_regs has three gates whose enables come straight from its own flops, from
the AXI engine's toggles and, for the counter gate, from the decoder's result
flags and frame_lock:

- transfer (state, acknowledges, read data, coefficient read request, address
  and write data): a reset request, a state other than IDLE, a toggle that
  differs from its acknowledge, or a coefficient read request
- configuration (CTRL, STEP, ENC_STATE and QUALITY): a register write
- counters: a clear, or a non-zero step of any counter, or a change of the
  quality mute's run (section Quality mute)

The toggles are aclk registers, whose edges are clk edges, so these enables
have a full clk period like the registers they replace.

Store domains
~~~~~~~~~~~~~

Most register groups of the trellis decoder and the equalizer's histories are
loaded in two or three cycles of every 11, but their gates sat on a level-1
clock that ran in every cycle, so the tree to those gates and the gates' own
clock pins ran in every cycle too. Each of these units therefore has a second
level-1 gate, the store gate, for the registers that load only in fixed steps
of the symbol schedule, and its enable follows those steps.

- trellis_dec, store side: the per-stream labels, metrics, survivors and path
  flags, the byte reorder buffer with its slot labels, full flags and read
  counters, and the state export register. They load in steps 2, 5 and 9 of a
  symbol's schedule, that is in the cycles after the step flops stage[2],
  stage[5] and stage[9] of the schedule shift register are set. The labels,
  path flags and the reorder buffer's write slot load in step 2, the metrics
  and survivors and the buffer's read counter and full flags in step 5, and
  the reorder buffer's data, its full flags and the state export in step 9.
  The flags and read counters are also cleared while frame lock or the
  reorder buffer's arming is low. store_active is the OR of those three step
  flops and of a clear that would change a flag or counter. The working
  registers of the add-compare-select steps, the schedule and the output
  registers (fix, byte_valid, byte_data, byte_index, export_valid) stay on the
  trellis gate.
- eq, history side: the feed-forward sample history (loaded at slot 0 of a
  sample) and the feedback decision history (the slicer's decision, the lane
  transfers and the trellis write-back). history_active is the OR of those
  load strobes. The filter operands, products, sums and the slicer stay on the
  eq gate, and the update path keeps its own gate. A coefficient read does not
  open the history gate, since it reads no history.

A history word loads at most once a symbol, most of them once in 11, but its
data input used to follow the lane's read multiplexer and the sample input,
which change in every cycle, and a flop's input stage takes power on every
such change. The history's write data is therefore held at zero outside its
load cycles: the feed-forward sample by the slot-0 shift strobe, and the
feedback levels by the transfer, slicer and write-back strobes, each exactly
the strobe that loads the words from that source. A keep attribute on each
masked net stops synthesis from removing the AND as redundant. The filter
and update operands still read the unmasked values and the stored words.

Both active signals are ORs of the unit's own flops and of its input strobes,
and go straight into the gate like the byte-rate units' active (below). The
gate_ctrl window ANDed with them is the window of the unit's other gate,
coefficient read term included, so a store register sees the same clock
edges as before, less those that change nothing, and behaves as before in
every case. Every store register has an asynchronous reset or none, as
before, so both store gates can stay shut through a reset. In scan shift SCE
opens both gates. In mbist the windows are open but the units ask for no
store clock, since no store loads there and no SRAM sits behind either
gate.

deint, rs and intlv handle one byte in 44 cycles and tcm one symbol in 11, so
their gates open only in the cycles in which the unit asks for its clock. Each
of these units drives an output active, an OR of its own flops and of its
input strobes (byte_valid, dint_valid, cwb_rd_req, ob_req, out_stb,
lock_pulse and the like). active is 1 in every cycle at whose end one of the
unit's registers or SRAM requests would change. gate_ctrl takes the AND of
active and the registered lock window, so a unit sees the same clock edges as
with the window alone, less those that change nothing.

- active goes straight into the gate. The latch of sg13g2_slgcp_1 holds it
  through the high phase. On the layout with these enables, after the routing
  stage's repair and with global-routing parasitics, the gating checks of the
  four gates keep 3.19 ns or more of setup slack at the slow corner.
- A register without an enable asks for the clock while its next value
  differs from its present one. This covers the lane shift register of the
  codeword buffer port and the started, muted and settled flags of tcm.
- The read flags of the SRAM wrappers are not visible at their ports. deint,
  rs and intlv therefore each keep a flag reading with the same next value and
  reset as the OR of their wrappers' read flags, so that the clock runs in the
  cycle in which the capture flops load.

``make gating-proof`` proves this for each of the four units on its own RTL,
from any state and with any inputs: while active is low, no register's next
value differs from its present value, no gate inside the unit is enabled and
no macro sees A_MEN or A_BIST_EN. It proves the same for the store sides of
trellis_dec and eq_top: while store_active (history_active) is low, no
register on the store clock changes. ``make store-equivalence`` proves both
units equal to release 1.0 with each store clock tied to its unit clock, so a
store side sees the same loads as before in every case. It also proves that reading follows the
wrapper flags. The proof runs as a one-step SAT problem in Yosys, and any
failure, error or timeout fails the target.

Share of the steady window's cycles in which each gate passed an edge,
counted from its output toggles in the activity of our own power check on the
routed netlist of the closing run F10:

==============  =============  ==============
gate            workload_full  workload_track
==============  =============  ==============
deint           15.8%          15.8%
rs              26.7%          20.4%
intlv           15.7%          15.7%
tcm             52.2%          52.2%
trellis stores  27.1%          27.1%
eq histories    36.3%          36.3%
==============  =============  ==============

The trellis store gate opens in 3 cycles of 11 and the history gate in 4, as
their load steps give.

Each macro's clock is taken from the tree about 0.5 ns ahead of its registers,
with A_CLK slew at or below 0.1 ns. That takes 0.5 ns off the macro input
hold and gives it to the read path, while the address path has about 5 ns to
spare.

aclk has its own small tree, delayed at its root so that its mean arrival lies
within 300 ps of clk's. Paths between the domains then see about one tree's
skew.

The port budgets are referenced to the mean clock arrival at the port
registers. The chip must clock the front end's and the upconverter's registers
with the same insertion delay, and the maximum insertion delay per corner is
given in dmr_top interface, section Clock latency.

Power modes
-----------

=========  =================================  =======================  ======  ==============
mode       condition                          what runs                budget  run
=========  =================================  =======================  ======  ==============
full load  multipath, ten byte errors         everything               100%    workload_full
           corrected per codeword,
           adaptation on
tracking   clean signal, ADAPT_FREEZE set,    update datapaths off,    50%     workload_track
           no RS errors                       key equation, Chien
                                              and Forney off while
                                              all syndromes are zero
idle       no input lock, output muted        fe_if, timebase, ctrl,   15%     workload_idle
                                              port group, gate
                                              enables, no SRAM
=========  =================================  =======================  ======  ==============

Budgets are shares of the full-load standard-cell power. On the routed design
of the closing run F13 with its extracted parasitics, full load takes
28.57 mW, idle 11.3% of it and tracking 47.0%. Release 1.0 took 52.0% in
tracking. The store domains, the held history write data and the RRC's direct
accumulation (sections Store domains and Output shaping) took the clock and
the input toggles out of the cycles in which those registers do not load,
about 3.4 mW in every workload. We aimed at 48.5% or less, since the same RTL
moved about 0.3 points between layouts, and F13 leaves 3.0 points of margin.
The gating work and its attempts are recorded in the run record Clock gates
that synthesis did not infer, sections Gating for the tracking budget and
Store domains for release 1.1.

Resets
------

``rst_n`` resets the clk domain and ``aresetn`` the aclk domain. Each passes
through ``reset_sync``, which synchronizes assertion as well as release.
Counting edges of the domain's clock from the first one that sees the raw
input change:

==========================================  ============  ============
signal                                      raw falls     raw rises
==========================================  ============  ============
request (core_req, axi_req)                 rises, 3rd    drops, 6th
internal reset (core_rst_n, axi_rst_n)      asserts, 7th  releases, 3rd
==========================================  ============  ============

The request is a register after the two synchronizer flops. The AXI engine
drops READY from the request's input, one edge earlier, and blocks the
crossing while either request is pending, so the other side never acts on a
domain whose flops are being cleared. Because assertion is synchronous, the
clocks must run during reset and each reset must stay low for at least 8
cycles of its clock. test_mode makes each internal reset follow its raw input.

The macro datasheet allows no access in the cycle before or after A_BIST_EN
changes, so every SRAM clock gate is held shut in three cases. The core
reset_sync drives a hold from the edge at which the internal reset asserts
until it releases, because the reset clears A_BIST_EN at that edge when it
falls in a BIST march (test_mode turns this hold off). mbist drives a second
hold over the edge at which bist_active changes and the edge after it. Its own
sequence never accesses a macro at either, but at the end of a run taken from
traffic the units' next access can fall on the edge after bist_active falls,
and after a power-up, before the reset has asserted, the flops hold random
states and a functional access can meet a change of bist_active. An access
lost to this hold goes to a memory whose contents are stale after BIST.
The third hold comes from rst_n through a two-flop synchronizer (``sync_bit``)
whose flops rst_n resets. It shuts every SRAM clock gate at once from power-up
and from any fall of rst_n until two edges after rst_n rises, so the first
edges after power-up, while the flops that drive the macros are still random,
clock no macro. The functional accesses between the fall of rst_n and the
internal reset are lost, which the stale contents after a reset already
allow.

.. list-table:: One domain reset alone
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - rst_n
     - Every clk-domain flop is reset. Registers return to their reset
       values, counters to 0, every lock drops and MEM_VALID clears, so the
       next start follows the rule without preload. The output ports are 0 and
       the uc_valid cadence stops until release. The SRAM contents stay but
       are treated as stale. The AXI engine stays up with every READY low. A
       transfer it had accepted and not yet answered completes with SLVERR and
       read data 0.
   * - aresetn
     - The clk domain runs on. Lock, data path, outputs and every register
       keep their state. READY is low while axi_req is pending. A write whose
       address and data were both accepted is performed whole or not at all,
       a write with one half accepted is dropped, and unanswered responses
       are lost with the reset.

Memory BIST
-----------

mbist runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0)
twice, first with a solid and then with an alternating background, over all 13
macros in parallel through their BIST pins. Every macro gets the same address
and data, and mbist keeps one fail flag per macro.

mbist_en can rise or fall while the clocks run. It passes one two-flop
synchronizer (``sync_bit``) on the free-running clk, and only the second stage
is used: gate_ctrl opens the mbist gate from it, and mbist takes it into
mbist_on and, registered once more, into its sequencer. The sequencer takes a
rise only once a further flop on the free-running clk has it too, so that a
run starts at the same edge whether the mbist gate was shut or still open from
an earlier run. mbist_on forces open
the level-1 gates that the table in section Clocking lists it in, and in each
wrapper A_BIST_EN opens the macro's clock gate and each BIST read the capture
gate, so BIST runs from idle as well as from traffic. BIST reads return
through the wrapper's capture flops, and mbist compares each capture in the
cycle after it loads.

The block raises mbist_done at the 10,251st clk edge after the first edge that
samples mbist_en high, 10,252 cycles from mbist_en rising, 10,240 of them
march operations. A fall of mbist_en first sampled 4 or more edges before that
edge stops the run without mbist_done, and one first sampled 3 or fewer edges
before it lets the run finish. Every rise of mbist_en starts a whole run, also
while a stopped run still drains, and its mbist_done follows the same count
from the first edge that samples the new rise. Running BIST overwrites the memories, so the
output is valid again only after a core reset and a new lock. From mbist_en
rising until that core reset fe_error is not valid either, while
fe_error_valid still follows segment lock.

Scan
----

Flops are swapped for sg13g2_sdfrbpq_1 after the floorplan and stitched by
location after the first global placement into 16 chains. aclk flops sit on
chains of their own, so that no chain changes clock. scan_en reaches the SCE
of every clock gate but the 13 macro clock gates through a buffer tree, and
test_mode bypasses the reset synchronizers. The macro clock gates stay shut in
shift, because A_MEN, A_WEN, A_REN and A_BIST_EN follow flops that shift
random data there, and the macro datasheet allows no clock without an access
and no access next to a change of A_BIST_EN. The timing modes are ``func`` and
``mbist`` with test_mode and scan_en at 0, and ``shift`` with both at 1.
mbist_en is 1 in ``mbist``. scan_out is tied low in the RTL until stitching.

Sizes and margins
-----------------

We planned about 8,000 flops and 24,000 other cells, 1.37 mm2 with the
macros. Synthesis came out far larger:

============  =======  =========  =======================
``DFE_TAPS``  cells    registers  area with macros (mm2)
============  =======  =========  =======================
96            67,707   11,167     1.65
64            60,674   10,163     1.55
============  =======  =========  =======================

The 13 macros (236.8 x 191.34 um each) take 0.59 mm2 of that. The equalizer
alone is about 31,000 cells at 96 taps, most of them the read multiplexers of
the slot-multiplexed register files and the per-lane multipliers. At 64 taps
its register files hold about 2,800 flops (32 feed-forward coefficients of 24
bits and 33 samples of 10 bits, 64 feedback coefficients of 24 bits and 66
decisions of 3 bits). The hold delay cells, roughly 1,000 to 2,000, still
count in the area before the outline is fixed.

The RTL was frozen at commit ``015e106``, and from there on an RTL change needed a reason from a
report, a review or a failing test. It changed after that for the tracking power budget (the power
report's breakdown), for the faults that the review of that gating change and the bench's equalizer
model found, and it was frozen again at ``7140f96`` for release 1.0. For release 1.1 it changed for
the tracking budget once more (the store domains, the held history write data and the RRC lanes, each
from the power breakdown, with the fixes of review rows H1 and H3), then for the two faults of review
rows U1 and U2, and it is frozen again at ``5b738f9``. This is a new freeze with a full flow and sign-off, not an ECO on the routed database of
release 1.0. The outline did not change. At the first freeze and in the closing runs of the two
releases the design measures:

=========================================  ===================================  ==================  ==================
figure                                     ``015e106``                          ``7140f96`` (F7)    ``5b738f9`` (F13)
=========================================  ===================================  ==================  ==================
synthesized cells                          41,470 and 13 macros                 41,901              41,654
registers                                  10,143                               10,155              10,005
synthesized standard-cell area             813,490 um2, 960,819 after scan      817,726 um2,        808,502 um2,
                                                                                965,128             953,727
routed cells (no fill)                     51,489                               51,950              52,464
routed standard-cell area                  1,072,359 um2                        1,077,055 um2       1,068,203 um2
macro area                                 589,021 um2                          589,021 um2         589,021 um2
die                                        2,289.60 x 1,432.62 um (1.598:1)     the same            the same
core                                       2,269.44 x 1,409.94 um (3.200 mm2)   the same            the same
routed utilization (cells and macros)      51.9%                                52.1%               51.8%
=========================================  ===================================  ==================  ==================

Release 1.1 sits 0.2 points below 52%. The RRC lost its 144 product and level registers, 150 flops in
all. The synthesized area with scan fell by 11,401 um2 and the routed cells by 8,852 um2. In the first
closing run F10 of release 1.1, whose synthesized area with scan was within 1,210 um2 of this one, the
routed cells took 8,412 um2 less, so the tree and repair buffers of one layout against another move the
routed area by about that much. The synthesized areas come from the cell outlines in the floorplan's
DEF before and after the scan swap. The core stays at its frozen size, since the outline is locked.

The core size is fixed in the Makefile (``CORE_SIZE``). It was chosen so that the routed block, with its
tree, repair buffers and scan cells, sits at 52%, and the floorplan no longer sizes the core from the
synthesized area. Each macro row spends 2 x 191.34 um of the core height, which leaves a central band of
about 1,000 um after halos. The north row of seven macros needs 7 x 236.8 + 6 x 40 = 1,898 um of the
width. The south row of six macros, four channels and a 689 um gap needs about 2,270 um.

The south gap carries 147 pins (clk, rst_n, aclk, aresetn, 106 AXI, 37 test
and BIST), about 3 um apart. The west edge carries 26 ``fe_`` pins and the east
edge 13 ``uc_`` pins, both along the central band.

Budgets at the slow corner, in ns:

===========================  ======  ============  ===========  ==============  ===========  ===========
path                         period  outside       uncertainty  arrival window  OCV, 5% of   left inside
                                                                                period
===========================  ======  ============  ===========  ==============  ===========  ===========
``fe_`` inputs, fe_error     8.446   5.5           0.25         0.30            0.42         1.97
``uc_`` outputs              8.446   3.4           0.25         0.30            0.42         4.07
``s_axi_`` ports             16.892  8.4           0.25         0.30            0.84         7.10
SRAM read, balanced clock    8.446   6.3 (A_DOUT)  0.25                         0.42         1.47
===========================  ======  ============  ===========  ==============  ===========  ===========

The west ports leave about 2.0 ns inside, which holds one register at the port
and no logic before or after it. The SRAM read leaves about 1.2 ns after the
capture flop's setup at a balanced clock and about 1.7 ns with the macro clock
0.5 ns early, so every A_DOUT bit goes straight into a capture flop at the pin
edge.

Hold is checked at both corners with 50 ps uncertainty and minimum port
delays of 0, so a port register up to 300 ps off the mean arrival needs hold
buffers. The macro inputs need 0.9 to 1.4 ns of hold at the slow corner,
depending on slew, against about 0.45 ns of clock to Q. The early macro clock
takes 0.5 ns of that and low A_CLK slew keeps it near the low end. Delay cells
repair the rest with both corners loaded. The trial placement meets setup by
0.335 ns and hold by 0.020 ns with ideal clocks. With the clock tree, routing and
extracted parasitics, sign-off run F2 measured +0.964 ns of setup slack at the
slow corner and +0.087 ns of hold slack at the fast corner.

Floorplan
---------

The macros stand in two rows along the north and south core edges, flush with
the edge, pins facing the centre, with 40 um channels under soft blockage and
20 um halos. The north row (R0) holds, west to east, deint 0 to 2, the
codeword buffer and intlv 0 to 2. The south row (MX) holds deint 3 to 5, the
450 um gap for the AXI and test pins with ctrl and mbist, and intlv 3 to 5.

The central band holds the logic in data-flow order from west to east. fe_if
and the equalizer take the band from the west edge to about x = 1,100 um at
60% density or less, because their register files and multipliers alone come
near 0.5 mm2. deint control sits in strips along the deint macros' pin edges.
trellis_dec, rs_dec and intlv control follow, with tcm_enc and rrc at the east
edge. The equalizer lanes route freely in the band, not in the macro
channels. The dout capture flops stand in a strip along each macro's pin edge.
The placement has no region guides. A trial that held fe_if and the equalizer
west of x = 1,150 um failed global routing, with 7,393 nets across the region's
edge against 3,604 tracks: flat synthesis names only the registers by unit, so
their logic stayed outside. On the frozen routed layout the equalizer's
registers centre at x = 1,488 um and the trellis decoder's at 537 um, beside
the deint macros, and the densest 250 um tile holds 64%.

The store gates of trellis_dec and eq are level-1 gates like the others and
are placed by the placer beside their loads. The outline, the pin sides and
positions and the supply taps do not change with them.

The power grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps. The Metal5 straps cross the macros to reach their Metal4
pins (VDD!, VDDARRAY! and VSS!, the first two on VDD). Nothing of ours is
routed on TopMetal2. Supply enters from the chip grid at five TopMetal1 taps
per rail on each of the north and south edges. The limit is 2% static drop at
1.25 times full-load power, which is 1.6% at the full-load workload. Sign-off
run F2 measured 0.37% on each rail at 41.8 mW.

Release 1.2 as an ECO
---------------------

Release 1.2 adds the quality mute (section Quality mute) as a functional ECO on the routed database of
release 1.1. The RTL, the testbench, the constraints, the layout scripts and the synthesis script of
release 1.1 stay as they are, so that ``make final`` still builds its database. The RTL and bench
changes are the patch ``eco/quality_mute.patch``, which make applies to a copy, and the ECO is the
stage scripts in ``eco/`` on that database:

- The fill is removed from the routed database of release 1.1.
- The patched copy is synthesized by the project's synthesis script. Registers, clock gates and macros
  keep their names, so the fan-in cone of each changed endpoint can be copied from the new netlist into
  the database, back to the registers, gates, macros and ports that feed it. The changed endpoints are
  the new flops, found by name, and the list in ``eco/endpoints.txt``: the read data bits that carry
  QUALITY and STATUS bits 3 and 8, the output port registers and the symbol mute flag of the rrc, and
  the enable of the ctrl_regs counter gate. Gates of the old cones that drive nothing afterwards are
  removed.
- New cells are placed at the mean of what they connect to and legalized with every other cell locked.
  A new flop takes its clock from the nearest leaf of its unit's gate that has room under the fanout
  limit of 8, and where every leaf is full, from a new leaf buffer beside the nearest leaf, on that
  leaf's parent net. It takes its reset and scan enable from neighbours' nets, and enters the scan
  chain of its clock ahead of the nearest scan flop.
- Repair may change only the new cells and the nets that the edits touched. The touched nets are routed
  again, and the rest of the wiring stays.

We estimated the ECO's size from the patched synthesis and the cone extraction alone, before any
sign-off run of the ECO's layout. The patch adds 19 flops (10,024 registers against 10,005): RUN_LIMIT (8), the run count (8), the
quality mute, the copy of the decoded flag and the decoded flag itself. The cones of the 42 changed
endpoints hold 355 gates, the clock needs about three new leaf buffers, and about 140 gates of the old
cones fall away. Repair adds a few hold buffers on the new scan links. The ECO's own sign-off goals
follow from that:

==============================  ==========  =========================================
frozen figure                   estimate    goal
==============================  ==========  =========================================
cells added                     about 400   at most 450
cells removed                   about 140   at most 160
cells of release 1.1 moved      0           0
cells of release 1.1 resized    0           0
nets rerouted                   about 700   at most 1,000
==============================  ==========  =========================================

The ports, pins, pin order, outline and placement of release 1.1 stay as they are, and its clock tree
gains only the new flops and leaf buffers. The closing run F16 of release 1.2 measured 408 cells added
(355 cone gates, 19 flops, 3 leaf buffers and 31 repair buffers), 138 removed, none of release 1.1 moved
or resized, and 910 nets rerouted, with setup and hold slack unchanged (record ECO 1).

Spare cells
-----------

Release 1.3 adds clusters of spare cells to the routed database of release 1.2, so that a later logic
fix can be made in metal only. No logic changes: the RTL, bench, constraints and synthesized netlist
are those of release 1.2. The spare stage (``eco/spare.tcl``) runs on release 1.2's routed database,
and the routing, fill and view stages of release 1.2 finish the layout.

Mix of a cluster
~~~~~~~~~~~~~~~~

ECO 1 copied 355 gates. By kind they were 75 inverters, 86 and-or-invert gates (69 a22oi, 9 a221oi,
8 a21oi), 69 NAND gates of two to four inputs, 50 NOR gates, 19 o21ai, 19 XOR and XNOR gates, 24 AND and
OR gates and 13 buffers, and it added 19 flops and 3 clock leaf buffers (sg13g2_buf_4). Scaled to a fix
of about ten gates and two flops, that is two inverters, two and-or-invert gates, two NAND and one or two
NOR gates, half an o21ai, half an XOR, and less than one of the rest. A fix in metal only takes its
cells from one cluster, because the next cluster is usually farther than the reach below, so a cluster
also holds what the clock, reset, scan and hold of two new flops can need:

====================  =====  ========================================================================
cell                  count  reason
====================  =====  ========================================================================
sg13g2_inv_1          2      the most frequent gate of ECO 1 (21%), also turns a NAND or NOR into AND
                             or OR
sg13g2_a22oi_1        2      and-or-invert, the second most frequent (19% as a22oi alone)
sg13g2_nand2_1        2      NAND gates were 19%
sg13g2_nor2_1         2      NOR gates were 14%
sg13g2_o21ai_1        1      or-and-invert, 5%
sg13g2_xor2_1         1      XOR and XNOR were 5%, and a fix of a count or a parity needs one of each
sg13g2_xnor2_1        1
sg13g2_mux2_1         1      a select or a hold path in one cell, where gates would take three
sg13g2_buf_2          2      a long or loaded net, or a reset or scan-enable branch where the nearest
                             such net already has 8 loads
sg13g2_buf_4          1      a new clock leaf, as in ECO 1, or a strong data buffer
sg13g2_dlygate4sd3_1  1      hold on a new scan link at the fast corner, which ECO 1 needed
sg13g2_sdfrbpq_1      2      the two flops of the fix, of the design's own kind, so that each can join
                             a scan chain as ECO 1's did
sg13g2_dfrbpq_1       1      a reset flop without scan, for a stage that must stay off the chains (a
                             synchronizer's first stage) or as a third flop
sg13g2_slgcp_1        1      a clock gate of the design's kind, for the new flops of a gated clock
sg13g2_tielo          6      ties for the cluster's 48 inputs, 8 on each (Liberty's fanout limit)
====================  =====  ========================================================================

A cluster is 26 cells, 417.3 um2 and 110.4 um of row (373.7 um2 without its ties).

Reach and places
~~~~~~~~~~~~~~~~

A fix takes a spare from the cluster nearest its logic, so a spare's output wire runs about as far as
the spare is from that logic, and the driving net gains the same length on the way in. We size that
distance at the slow corner with the flow's wire estimate (0.173 fF and 2.07 ohm for each um) and an
input slew of 0.1 ns. The weakest spare, sg13g2_o21ai_1 rising, drives a local 23 fF net in 0.37 ns with
a 0.39 ns slew. With 200 um of wire (34.6 fF) and two loads (about 6 fF) that becomes 0.56 ns and 0.65 ns,
and with 266 um 0.68 ns and 0.81 ns. The wire's own delay is under 10 ps, and the Liberty limits (2.5 ns
and 0.3 pF) are far off. The driving net's added wire costs an x1 inverter 0.08 to 0.13 ns more. We
take 200 um (Manhattan) from every standard cell to a cluster's centre as the reach. Within its cluster a
spare lies up to 68 um from the centre, so a spare of each kind lies within 266 um of any cell, and a
fix pays at most about 0.45 ns at the spare and its driver against local cells. Release 1.2's worst
setup slack is +1.034 ns, so a fix that adds a level to a path with less than about 1.1 ns of slack must
take a nearer spare or be timed before it is made. A reach of 140 um would need about twice the clusters
and 4.5% of the cell area.

The clusters are found by query of the free sites of release 1.2's routed database, fill removed:

- Free sites are the stretches of each row not covered by a cell. Rows end 20 um short of every macro, so
  no cluster can lie under a macro or its keep-out. The port register strips, widened to the core edge
  over their lanes of port buffers, count as taken, so no spare lies among the port registers.
- Cluster points form a checkerboard lattice: rows 180 um apart, points 360 um apart in a row and
  shifted by 180 um from one row to the next. The Manhattan circles of radius 180 um around such points
  tile the plane. The rows start at the bottom of the logic band (the rows that run the core's full width,
  y = 223.0 to 1,209.6 um) and the last lies on its top. The pitch is 20 um under the reach to leave room
  for the cluster's own size around its point.
- A cluster's cells go into the free stretches nearest its point, largest cells first, each on the site
  closest to the point. A point with no free site within 100 um gets no cluster.
- A coverage pass then takes the standard cell farthest from every cluster, and gives it a cluster of
  its own, until none lies beyond 200 um. On release 1.2 it found three, all among the port buffers of
  the south pins below the logic band.
- Five more clusters go beside the registers of the logic that ECO 1 changed, where the next fix is most
  likely: two at ctrl_regs, one at rs_dec's flags (decoded, the corrected and uncorrectable increments,
  tracking), one at the output mute and rrc, and one at the AXI read data.

The query placed 49 clusters on the lattice, 3 for coverage and 5 beside ECO 1's logic, 57 in all. The
farthest standard cell lies 198.0 um from a cluster's centre. A cluster's box measures 53.4 to 135.8 um
(width plus height, median 71.4 um).

Ties and flops
~~~~~~~~~~~~~~

Every input of a spare is tied low through its own cluster's tie cells, eight inputs to each, never to
a signal net, a supply or another cluster. Outputs are left unconnected.

- Flops have D, SCD, SCE, CLK and RESET_B tied low. They are held in reset, so each reads 0 from
  power-up on, and with the clock held they draw no dynamic power. They are on no clock tree and in no
  scan chain. The clock gate has CLK, GATE and SCE low, so its output stays low.
- A leaf of the clock tree may take a spare flop only while its driver keeps the clock slew at the
  typical corner within sign-off's 150 ps. A clock gate with eight flops on its leaf reaches that limit
  with about 11 fF more, some 40 um of wire, so a spare flop of another cluster can rarely join a leaf.
- A new flop takes the cluster's sg13g2_buf_4 as its own leaf, its input on the net one level above the
  leaves of the clock it joins (for a gated clock, a net of that gate's own tree), with room under the
  fanout limit of 8 and the slew limit. The flop then sits at the depth of its neighbours and shifts as
  they do. Only where a gate drives its flops without a tree below it does the cluster's own clock gate
  serve instead, as a copy of that gate: CLK on its clock input net, GATE on its enable net and SCE on
  the scan-enable net. A copy skips the buffers of a tree below the original, so a flop on it would be
  clocked early by their delay. Neither way needs a new cell, and both leave every existing leaf as it
  is. RESET_B goes to the unit's reset net, SCE to the nearest scan-enable net, and the flop enters the
  scan chain of its clock ahead of the nearest scan flop, with the delay cell on the link where hold at
  the fast corner needs it.

Every spare instance and net is named ``spare_NN_ROLEk`` (instances, such as ``spare_07_sff1``) or
``spare_NN_lok`` (tie nets), with NN the cluster, so that a later fix and the ``[frozen]`` exceptions
find them by the pattern ``spare_*``. They are marked dont_touch, so that no repair moves, resizes,
rewires or uses them. The marks live in the database only. A flow that starts again from the DEF or
netlist must set dont_touch on ``spare_*`` before any step that removes logic without loads, and a fix
clears it on the spare and tie net that it uses before rewiring them.

The frozen check needs the exception ``spare_*`` for its netlist, logic and clock-tree parts. No other
sign-off check needs one: nothing reads a spare's open output, so it is neither a constant output nor an
unread input, the equivalence checks compare only registers that reach an output, and the timing checks
see the tied pins as constants.

Cost and size
~~~~~~~~~~~~~

========================================  ==========================================================
figure                                    spare clusters
========================================  ==========================================================
cells added                               1,482 (57 x 26, of which 342 tie cells)
nets added                                342 tie nets
nets of release 1.2 changed               none
nets rerouted                             about 500 (the new nets, and neighbours moved by the
                                          router), at most 684 (twice the new nets)
cells of release 1.2 moved or resized     none
area                                      23,787 um2, 2.2% of the 1,071,568 um2 of standard cells
utilization (cells and macros)            51.9% to 52.6%, inside the 50 to 54% band
leakage (typical)                         0.30 uW, under 0.01% of idle power (3.23 mW)
========================================  ==========================================================

The gating share counts a spare flop as a flop behind no gate, since it is on no gate's leaf: 171 more
flops take release 1.2's 98.2% of 10,024 to about 96.5% of 10,195, above the 90% target. The spare
configuration's goals are these figures: cells added 1,482 exactly, none removed, moved or resized, at
most 684 nets rerouted.

Metal-only fixes
~~~~~~~~~~~~~~~~

Release 1.4 keeps every cell of release 1.3 and its place, filler cells included, so that the base
layers stay as they are. The flow draws no metal fill, so the filler cells are all the fill there is. A
fix changes only the routing layers, at most Metal1 to TopMetal1 with Via1 to TopVia1, outside the cells' own
shapes. It finds the nearest free spare of each kind it needs by query of the database or the hand-off
list: an instance named ``spare_*`` of that cell whose output is still unconnected, sorted by distance
from the logic it joins. It disconnects the spare's inputs from their tie net, connects them and the
output to the fix's nets, and routes only the changed nets. Antenna diodes are cells, so a long new
route is mended by a jumper to a higher layer, not by a diode. A fix that needs more than the nearest
cluster holds, or a spare beyond the reach above, cannot be made in metal only. It is made as release
1.2 was made, with new cells and every mask.

Release 1.4 in metal only
-------------------------

Release 1.4 adds STATUS.QUALITY_SEEN (dmr_top interface, section Quality mute) to the routed database of
release 1.3, on its spare cells and in metal only. Its RTL and bench changes are a second patch,
``eco/quality_seen.patch``, which make applies after the first to a copy in ``build/dmr_top_seen/src``.

ctrl_regs gains one flop, quality_held, on its counter gate:

- quality_held takes ``quality_mute | (quality_held & ~clear_counters)`` at every edge of the gate, and
  rst_n clears it.
- STATUS bit 9 reads ``quality_held | quality_mute``.

The mute changes only at edges of that gate, so the held copy always takes a span of the mute at the edge
that ends it, and the OR shows the span from its first cycle on. A clear opens the gate too. The enable
needs no new term, and N = 0 from reset leaves both at 0.

Nets of the fix
~~~~~~~~~~~~~~~

The routed netlist of release 1.3 keeps the names of its registers only, so the nets that the fix joins
were found by their functions. A bit-parallel random simulation of the netlist, with every register
output and input port free, compares each net with the wanted function, and ``eco/seen_nets.py`` repeats
that check for every net the fix uses before the edits run, with the registers of each case held at its
values in half of 4,096 samples. The sign-off equivalence checks prove the result.

=====================  =====================================================================
net                    function in release 1.3
=====================  =====================================================================
eco_net_160            ~(address = 0x00C), the STATUS decode that ECO 1 built for bit 8
_01202_                ~clear_counters, the inverse of the and4 of data[8], write_now, the
                       CTRL decode and strobe[1]
_04057_                ~read_value[9] wherever rd_data[9] loads the read value, at the A2
                       input of the o21ai _34828_, whose output is the D input of rd_data[9]
clknet_2_0__f__00376_  the counter gate's clock two buffers below the gate, which feeds the leaf
                       of lock_loss[16] and three other leaves
net14501, net9356      scan_en and the ctrl_regs reset, nets with room under the fanout limit
                       of 8 beside the cluster
=====================  =====================================================================

The new term enters at A2 of _34828_, which computes ``~((_03971_ | A2) & _04058_)``. Where rd_data[9]
loads the read value, _03971_ is low and _04058_ high, so its new A2,
``_04057_ & ~(status & (quality_held | quality_mute))``, gives bit 9 exactly when the read value is
taken, and the coefficient and hold terms stay as they are.

Spares and wiring
~~~~~~~~~~~~~~~~~

Cluster 52, one of the two beside ctrl_regs, has its centre 79 um from the counter gate, 136 um from
_34828_ and 156 um from the STATUS decode (Manhattan, to the cells' origins). The fix takes seven of its
cells:

====================  ======================  ==========================================================
spare                 cell                    use
====================  ======================  ==========================================================
spare_52_clkbuf0      sg13g2_buf_4            leaf of the new flop on clknet_2_0__f__00376_
spare_52_sff0         sg13g2_sdfrbpq_1        quality_held, output net u_ctrl_regs.quality_held
spare_52_aoi1         sg13g2_a22oi_1          ``~(held & ~clear | mute & mute)``
spare_52_inv1         sg13g2_inv_1            the flop's D
spare_52_nor0         sg13g2_nor2_1           ``~(held | mute)``
spare_52_oai0         sg13g2_o21ai_1          ``~((eco_net_160 | nor0) & _04057_)``
spare_52_inv0         sg13g2_inv_1            the new A2 of _34828_
====================  ======================  ==========================================================

The counter gate drives its 138 flops through two levels of buffers and 18 leaves (16 of the tree and
two that ECO 1 added), so the new flop takes the cluster's buf_4 as a leaf of its own beside those of its neighbours
(section Ties and flops). Its clock arrives 39 ps before that of lock_loss[16] at the global route
estimate. A first layout clocked it from the cluster's clock gate as a copy of the counter gate: that
skipped three levels of buffers and clocked it about 0.5 ns early, which the clock tree check does not
allow, and its scan link needed the delay cell for hold. The flop enters the scan chain of its gate's
other flops ahead of u_ctrl_regs.lock_loss[16], the nearest, taking its SCD from lock_loss[17]. Two pins
move on cells of release 1.3: A2 of _34828_ and SCD of lock_loss[16]. The edits are
``eco/seen_edits.tcl``, one pin a line, and ``eco/metal.tcl`` runs them on the routed database with no
repair, placement or fill step. A spare's input leaves its tie net when it is wired, and a tie net left
with no load would go, its tie cell becoming an open spare. Routing of the changed nets
(``eco/metal_route.tcl``) keeps the layers of release 1.3, Metal2 to TopMetal1, because a lower top layer
makes the router route anew every net with wire above it (91 nets in a trial). It cures antenna
violations by bridges only, and the stage fails if any cell, its place or its orientation differs from
release 1.3.

The longest new wire is the mute's, about 330 um from its flop to the cluster, beyond the reach of
section Reach and places, so the fix was timed before it was made. It adds about 64 fF to the mute
flop's output, and the mute's existing paths lose 0.42 ns at the global route estimate (worst,
u_rrc.uc_sample[6], +3.68 to +3.26 ns). The new paths keep over 2.5 ns of setup slack and 0.17 ns of
hold slack at the fast corner there, so no nearer spare was needed.

The release 1.4 configuration ``signoff/dmr_top_seen.toml`` keeps the ports, pins, pin order, outline,
placement, base layers and clock tree of release 1.3, and the wiring, vias and fill of TopVia1, TopMetal1,
TopVia2 and TopMetal2: the fix changes Metal1 to Metal5 and Via1 to Via4 only. The clock tree's one
exception is the new leaf, spare_52_clkbuf0, and the flop behind it, spare_52_sff0. Without it the frozen
check fails on exactly these two cells, the buffer as added to the tree and the flop as moved from its
tie net to the buffer's output. Its goals are no cell added,
removed, moved or resized, and at most 40 nets rerouted, twice the 20 nets that the edits touch.

Square derivative
-----------------

Derivative S1 places release 1.4's block in a square outline of the same area, for a chip floorplan
whose slot for it is square. Every mask is new. S1 keeps release 1.4's RTL, so it carries the faults
that release 1.5 mends (the trellis code, training on the mode bits and reserved symbols, coefficient
reads across a front-end restart, the gap rules of the k mod 11 = 9 taps, macro clocks in scan shift and
the mbist_en synchronizer) and those that release 1.6 mends (the decoder after a relock, macro accesses
at the end of BIST from traffic and BIST requested again after a stop). Its flow and configuration are those of commit ``1b2e9c1``, where it builds
and signs off. The function is release 1.4's, with the quality mute and
QUALITY_SEEN as RTL: the copy of ``rtl/`` with both patches that make builds in ``build/dmr_top_seen/src``,
synthesized with the same script as release 1.4 (41,696 cells, 10,025 registers). ``rtl/`` and the
releases built on it do not change. The derivative carries spare clusters of release 1.3's mix and reach.
Every target of the specification holds except the aspect, which becomes 1:1. The requirements fix a
1.6:1 outline, so S1 does not meet them there by design. The locked limits hold the outline only as the
die-area goal, which S1 keeps, and the floorplan check holds S1 to 1:1 and its own macro places. Release
1.4 on the 1.6:1 outline stays the block's main release.

Outline
~~~~~~~

The die keeps release 1.1's margins (21 sites of 0.48 um across, 3 rows of 3.78 um up), so the core is a
whole number of sites wide and of rows high. Of the cores whose die lies within the locked die-area goal
(3,278,500 to 3,281,800 um2), 473 rows and 3,731 sites come nearest to 1:1:

=====================  ==================================  ==================================
figure                 release 1.4                         S1
=====================  ==================================  ==================================
die                    2,289.60 x 1,432.62 um (1.598:1)    1,811.04 x 1,810.62 um (1.0002:1)
die area               3,280,127 um2                       3,279,105 um2
core                   2,269.44 x 1,409.94 um              1,790.88 x 1,787.94 um
core area              3,199,774 um2                       3,201,986 um2
core origin            (10.08, 11.34)                      (10.08, 11.34)
=====================  ==================================  ==================================

With release 1.3's standard cells (1,071,568 um2), its spare clusters (23,787 um2) and the macros
(589,021 um2), the core would be 52.6% utilized, as in release 1.3. S1 is laid out anew from the
synthesized netlist, so its tree, repairs and spare count differ (section Scan and spares), and we expect
52.5% to 53%, inside the 50 to 54% band. The next size up in either direction leaves
the aspect further from 1:1, and one site narrower takes the die under the goal.

Macros
~~~~~~

Each macro is 236.8 x 191.34 um, with all 108 signal pins on Metal2 along one long edge (the bottom edge
in R0) and its supply pins on Metal4 running across it. Release 1.1 puts seven macros in a north row and
six in a south row with 40 um channels. That needs 1,898 um of width for the north row, and the south row
of six with its pin gap needs about 2,270 um, against 1,790.88 um here.

Channels between neighbours in a row carry no pins, since no macro has pins on its short edges, and no
wire needs to cross a row that stands on the core edge. They only separate the macros: at 22.08 um (46
sites) the 20 um keep-outs of two neighbours overlap, so no row is left between them, and seven macros
and six channels take 1,790.08 um. The macro origins after the first are off the site grid, which
macros do not need. The
macros go as follows:

====================  =========================  ===========  ===================================================
macros                origin (um)                orientation  reason
====================  =========================  ===========  ===================================================
deint 0 to 2          x = 10.08, 268.96, 527.84  R0           north row, pins down to the band, above the
                      y = 1,607.94                            trellis decoder's output and the deint control
codeword buffer       x = 786.72, y = 1,607.94   R0           north row centre, beside rs_dec, which reads it
intlv 0 to 2          x = 1,045.60, 1,304.48,    R0           north row, towards tcm_enc and the east pins
                      1,563.36, y = 1,607.94
deint 3, deint 4      x = 10.08, 268.96,         MX           south row, west end, pins up
                      y = 11.34
deint 5               x = 10.08, y = 282.68      MX           second tier above deint 3, pins up to the band
intlv 4, intlv 3      x = 1,305.28, 1,564.16,    MX           south row, east end, pins up
                      y = 11.34
intlv 5               x = 1,564.16, y = 282.68   MX           second tier above intlv 3, pins up to the band
====================  =========================  ===========  ===================================================

So each unit keeps its macros on its own side, deint in the west beside the trellis decoder's output and
rs_dec's input, intlv in the east beside tcm_enc, with the codeword buffer between them in the north row.
Every macro faces the logic with its pin edge. The two second-tier macros stand 80 um above the one below
them. That channel holds deint 3's and intlv 3's pins: with the 20 um keep-outs it keeps 40 um of rows
(ten rows) for their dout capture flops and input drivers, and its wires leave it towards the band over
deint 4 and intlv 4, on Metal3 and Metal5 (about 190 tracks each against 108 pins).

Keep-outs are release 1.1's: rows end 20 um short of every macro, so no cell stands in a row channel or
on a pin edge, and the tier channel keeps only its ten middle rows. The logic band then runs the full
core width between the keep-out lines y = 494.0 and 1,587.9 um (289 rows, 1,093.9 um against release
1.1's 987.3 um, on 21% less width). Below it, the rows run the full width again in the tier channels
(y = 223.0 to 260.8 um), between the second-tier keep-outs up to 494.0 um, and down to the core's
bottom edge in the south gap. That is 2.49 mm2 of rows outside the keep-outs for about 1.09 mm2 of
cells (44%, against 2.38 mm2 and 46% in release 1.1), but the full-width band alone is 12.5% smaller
than release 1.1's. The equalizer's register files
and multipliers route in that band on Metal2 to Metal5 and TopMetal1, as in release 1.1, since the macros
block Metal1 to Metal4. Nothing routes over a macro except the supply and wires on Metal5 and TopMetal1.

Pins
~~~~

The pin sides stay: front end west, upconverter east, AXI, clocks, resets, scan and BIST south.

- The south gap runs from deint 4's east edge to intlv 4's west edge, x = 505.76 to 1,305.28 um
  (799.5 um). Its 147 pins (clk, rst_n, aclk, aresetn, 106 AXI, 37 test and BIST) need 294 um at the
  2 um minimum spacing, and the 20 um keep-outs on either side leave 759.5 um, so they sit about 5 um
  apart on Metal2. clk and rst_n lie within 10 um of its centre (x = 905.52 um). Release 1.1's gap was
  688.6 um.
- The 26 ``fe_`` pins and the 13 ``uc_`` pins lie on Metal3 along the logic band, y = 494.0 to 1,587.9 um.

Power grid
~~~~~~~~~~

The grid is release 1.1's: Metal1 rails, TopMetal1 straps 6 um wide running north-south at a 100 um
pitch to the die edge, and Metal5 straps across each macro to its Metal4 pins. On 1,811 um of width that
is 18 straps of each rail, against 22. Each rail gets five taps on each of the north and south edges, on
straps spread across the width by the same rule as release 1.1, and these are the sign-off's sources.

The cells farthest from the taps lie on the die's east-west centre line, 905 um from both edges against
716 um in release 1.1. A strap fed at both ends with a uniform load drops ``j r p L^2 / 8`` at its
middle (current density j, sheet resistance r over strap width, pitch p, length L). The current density is
the same, since the area and power are, so the straps' share of the drop grows with the square of the
height, by (1,787.94 / 1,409.94)^2 = 1.61. Release 1.4 measured 0.268% (VDD) and 0.280% (VSS) at 1.25 times
full load (run F25), so even if all of it were strap drop, S1 reads at most 0.45%, against the 2% limit.
The Metal1 rails, 100 um between straps as before, add nothing new.

Clock
~~~~~

The root and tree are release 1.4's: clk enters at the centre of the south gap, a gating tree of two
levels under gate_ctrl feeds the units, the SRAMs are clocked early as section Clocking sets out, and aclk's root
gets delay cells that bring its registers to clk's mean. The tree builder balances every sink against the
farthest, so the insertion delay follows the longest Manhattan distance from the clk pin to a sink.

==========================================  =============  =============
distance from the clk pin (um)              release 1.4    S1
==========================================  =============  =============
farthest register (a band corner)           2,345          2,483
farthest macro clock pin (A_CLK)            2,252          2,391
mean west or east port register             about 1,831    about 1,916
==========================================  =============  =============

That is about 6% longer. Release 1.4's port registers were clocked at 2.583 to 2.620 ns at the slow
corner and 1.037 to 1.054 ns at the fast one (run F25), within 0.021 ns of their mean. Scaled by 6%
they come to about 2.78 ns and 1.12 ns, under the interface's 2.9 ns and 1.3 ns, and the strips keep them
together, so the 0.3 ns spread is not at risk. The slow-corner margin falls from 0.28 to about 0.12 ns,
the tightest item of this plan. Moving the side pins would not help, since the tree times every sink to
the farthest, the north corners' capture flops. If the tree comes out longer, the port registers ask the
tree for an earlier clock, as the SRAMs do, built as skew. Their paths into the core gain that time and
the paths from the core into the ``uc_`` registers lose it, against over 1 ns of slack in release 1.4.

Scan and spares
~~~~~~~~~~~~~~~

Scan is release 1.1's, stitched by location after the first global placement: 16 chains, shared out by
clock. The 121 aclk flops take one chain and the 9,904 clk flops (QUALITY_SEEN's flop among them, as
RTL) fifteen, of 660 or 661 flops, all shorter than release 1.4's longest chain (677 flops).

The spare clusters have release 1.3's mix, 26 cells each, and its reach of 200 um from every standard cell
to a cluster's centre. They are placed by the same lattice query (``eco/spare.tcl``) on the derivative's
routed database, with the same five clusters beside the logic of the quality mute, then the changed nets
are routed and the layout finished by release 1.3's stages. We
place them after routing, as release 1.3 did, because the query finds free sites among the final cells,
after the tree and every repair, and no later repair can move or use them. It costs one incremental
detailed route. On the new core the lowest rows that run the full width are those of the tier channels
(y = 223.0 um), so the lattice rows start there and end at the band's top, and the coverage pass adds
clusters where a lattice point falls on a macro or its keep-out, in the south gap and along the east
edge. A model of the query with a cell every 5 um of free row gives about 55 clusters with coverage, 60
with the five beside the quality mute's logic, against 57 in release 1.3. The spare flops then number
about 180 of some 10,200, and the gating share stays near 96.5%.

Wires and size
~~~~~~~~~~~~~~

Repeated wire at the slow corner costs about 0.77 ns a millimetre with a buf_4 every 300 um (0.23 ns a
stage with the flow's 0.173 fF and 2.07 ohm a micrometre), and about 0.56 ns with a buf_8. The longest
functional wires:

- deint: its control writes and reads six macros, three in the north row and three in the south-west
  corner. The pin edges of the north row and of deint 3 and 4 lie 1,405 um apart (y = 1,607.94 and
  202.68), against 1,027 um in release 1.1, and an address net from deint 3 to deint 2 runs about
  1,900 um. Addresses and write data start from one register set, so the far macros see 1.1 to 1.5 ns
  of wire, against the about 5 ns that the SRAM's address had to spare in release 1.1.
- deint to rs_dec to intlv: read data are captured at each macro's pin edge and then cross to rs_dec in
  the north centre, about 1,900 to 2,300 um from deint 3's channel (1.5 to 1.8 ns), and rs_dec's output
  crosses as far to intlv 3. With clock to output and the byte multiplexer that is about 2.5 ns of the
  7.78 ns that a register-to-register path has after uncertainty and OCV.
- The equalizer's slicer and feedback taps sit in one unit that the placer keeps together, in a band
  107 um higher than release 1.1's and 21% narrower.
- AXI to ctrl_regs: the AXI pins lie in the south gap and ctrl_regs beside them, as before.

The row channels carry no logic, so congestion is that of the band and the tier channels. The band is
12.5% smaller while all rows together are 4.6% larger, so the densest 250 um tile may rise above release
1.1's 64%. The placement trial's global-route congestion decides. S1's netlist is synthesized from release
1.4's RTL by the same script (41,696 cells), so we expect release 1.3's size within the 8,400 um2 that
two layouts of one netlist differed by: about 52,500 cells routed without fill, about 1,560 spares, 13
macros, 52.5% to 53% utilized.

Checks and views
~~~~~~~~~~~~~~~~

The derivative's sign-off configuration, ``signoff/dmr_top_square.toml``, includes the locked limits
unchanged, has its own design, synthesis and layout files, its feed points and release 1.4's modes and port
budgets, and no ``[frozen]`` table. Our own checks run on it as on release 1.4: the scan shift through
every chain, unknowns after reset and memory BIST on the final netlist, the gating share, the three
workloads' power on measured activity (the tracking budget had 3 points to spare and is measured again),
the clock tree at both corners with the port registers' insertion, and the floorplan check, which holds
S1 to 1:1, its own macro places and orientations, keep-outs, pin sides and layers, chains and routing
layers. The hand-off views are release 1.4's kinds (GDS, abstract, the three corners' timing models,
netlist, parasitics, constraints and the spare list), checked the same way. CI synthesizes and places S1,
runs the floorplan check and the early sign-off on its placed DEF, and proves its placed netlist equal to
its RTL.
