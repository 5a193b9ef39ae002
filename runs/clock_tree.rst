Clock tree trials
=================

The clock tree plan asks for three things beyond a balanced tree: SRAM clocks about 0.5 ns ahead of their
registers with a sharp A_CLK edge, aclk landing on clk's mean arrival, and port registers near the mean.
We tried four ways on the P1 placement (96 taps, 76,231 cells), each read after the tree with the SDC
sourced again and estimated wires, before any repair. Times are at the slow corner.

C1, a balanced tree
-------------------

The tree builder alone (fanout 8, skew bounded to 150 ps) balanced everything, SRAMs included::

    CTS-0901  Latency 1657.0 - 1751.6 ps, skew 94.6 ps, largest slew at a register 102.3 ps
    clk registers mean 1.700, SRAM A_CLK 1.659 to 1.735
    aclk registers mean 0.664

So the SRAMs were not early at all, and aclk's tree of 118 registers came 1.04 ns ahead of clk. The worst
hold path (-0.324 ns at the fast corner, ``u_ctrl_regs.address[*]``) was an aclk-to-clk crossing, launched
by the early aclk. The worst setup ends were the level-1 gates' SCE pins, fed by scan_en, which the layout
SDC times as an input at half the period. Sign-off holds scan_en constant in every mode with a fast clock,
so these ends only steer repair.

C2, a latency on the SRAM clock pins
------------------------------------

A ``set_clock_latency -0.5`` on every A_CLK and A_BIST_CLK, built as skew by the tree builder and removed
afterwards, delayed the register trees instead: registers at 2.18 ns mean, SRAM clocks at 1.675 to 1.708,
so 0.48 ns ahead. The hold miss on the crossing grew to
-0.54 ns, because aclk was now 1.5 ns ahead.

C3 and C4, moving the SRAM gates by hand
----------------------------------------

C3 moved each SRAM gate's clock pin up its branch, to the net nearest 0.5 ns earlier. The long new wires
loaded those upper nets and pushed other registers out to 2.32 ns (register spread 1.03 ns). C4 gave each
unit's SRAM gates a branch of their own, one buffer below the level-1 gate, with a buffer beside each
A_CLK. That kept the registers but reached only 0.16 to 0.30 ns ahead, since a level-1 gate, a buffer and
an SRAM gate in series take as long as most of the unit's tree. Its A_CLK slew was 0.044 ns.

========  ====================  ===============  ============  ================
trial     SRAM clock ahead by   register spread  hold (fast)   kept
========  ====================  ===============  ============  ================
C1        -0.04 to 0.04 ns      0.09 ns          -0.324 ns     no
C2        0.47 to 0.50 ns       0.53 ns (1)      -0.540 ns     yes
C3        0.0 to 0.41 ns        1.03 ns          -0.324 ns     no
C4        0.16 to 0.30 ns       0.45 ns (1)      -0.324 ns     no
========  ====================  ===============  ============  ================

(1) The spread counts the SRAM pins themselves, so in C2 it is mostly the wanted 0.5 ns. The registers'
own spread was not measured in the trials; on the routed R2 layout, built the C2 way, sign-off found
0.144 ns of clock skew.

Decision
--------

We kept C2 and fixed the rest after the tree:

- aclk gets delay cells at its root, the largest first, until its mean arrival is within 50 ps of clk's
  on estimated wires (two ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_dlygate4sd1_1`` on P3). The
  crossing's hold miss then went away with the first repair. On extracted wires aclk lands up to 0.14 ns
  after clk (R3, slow corner).
- The SRAM gate alone drove A_CLK with 0.138 ns of slew at the slow corner in the first signed-off layout
  (R2). A ``sg13g2_buf_8`` beside each macro's clock pins brings it down, and the latency asked of the
  tree went from 0.5 to 0.6 ns to pay for that buffer.

The latency on pins works only with our router's tree builder, so its option stands in ``tools/``.
