Square derivative S1
====================

S1 is release 1.4's design laid out anew in a square outline of the same area (dmr_top specification,
section Square derivative). ``make square`` runs release 1.1's stages in ``build/dmr_top_square/base`` with
the derivative's own floorplan stage (``flow/floorplan_square.tcl``) and core (``SQUARE_CORE``), then
release 1.3's spare stages on that layout in ``build/dmr_top_square``. The RTL is the copy with both
patches, synthesized by the same script as release 1.4, and the synthesized netlist came out byte for
byte equal to release 1.4's. ``rtl/``, ``tb/``, ``constraints/`` and the ECO files of releases 1.2 to 1.4
are unchanged. The layout is signed off with ``signoff/dmr_top_square.toml``, which includes the locked
limits unchanged and has no ``[frozen]`` table.

Floorplan
---------

The plan's arrangement was built as derived, with no change after the first trial:

- Die 1,811.04 x 1,810.62 um (1.0002:1, 3,279,105 um2), core 1,790.88 x 1,787.94 um at release 1.1's
  margins.
- North row, R0, pins down: deint 0 to 2, the codeword buffer and intlv 0 to 2, with 22.08 um between
  neighbours.
- South corners, MX, pins up: deint 3 and 4 at the west end, intlv 4 and 3 at the east end, with deint 5
  and intlv 5 in a second tier 80 um above deint 3 and intlv 3.
- South gap x = 505.76 to 1,305.28 um, its 147 pins on Metal2 from x = 525.76 to 1,285.28 um, and the
  side pins on Metal3 from y = 494.02 to 1,587.94 um.

.. figure:: square.png

   The routed layout of S1 without fill cells, from the DEF of trial T16, whose timing figures the
   closing run F31 reproduced.

Trials
------

T14 synthesized and placed S1 (``make square-place``, 23 s). T15 ran the whole layout on it (``make
square``, 62 s): the clock tree, routing, fill, the spare clusters, their routing and the final fill.
Sign-off then ran its physical and timing checks on T15's layout (structure, crossings, placement,
macros, grid, routing, antenna, power, ir, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions), all of which passed.

==========================================  ====================  ====================
figure                                      release 1.4 (F25)     S1 (T14, T15)
==========================================  ====================  ====================
placed utilization, densest 250 um tile     -                     50.4%, 61%
setup at placement (ideal clocks)           +0.335 ns             +0.379 ns
scan chains                                 16, 121 to 677 flops  16, 121 to 661 flops
setup, hold after the tree (estimate)       +0.815, +0.100 ns     +0.783, +0.100 ns
SRAM clocks ahead of the registers          0.45 to 0.49 ns       0.45 to 0.52 ns
global route overflow                       none                  none
antenna nets mended by jumpers              77                    136
wire                                        3.063 m               3.031 m
spare clusters                              57                    59 (50 lattice, 4 coverage, 5 beside
                                                                  the quality mute's logic)
farthest cell from a cluster's centre       198.0 um              197.2 um
routed utilization, densest tile            52.6%, 70%            52.4%, 62%
setup, slow corner (sign-off)               +1.027 ns             +0.931 ns
hold, fast corner (sign-off)                +0.086 ns             +0.069 ns
static IR drop (sign-off)                   0.268% VDD            0.315%
clk mean arrival, slow corner               2.640 ns              2.648 ns
aclk mean arrival, slow corner              2.709 ns              2.782 ns
==========================================  ====================  ====================

In the release 1.4 column, the figures before routing are those of release 1.1's layout, which release
1.4 keeps, from the specification (section Sizes and margins) and the stage logs of our build folder.

The global route had no overflow, so no congestion map was written. The densest tiles (62%) lie in the
band's centre, where the equalizer's lanes are. With the spares in, release 1.4's densest tile holds 70%,
S1's 62%, because all of S1's rows together are 4.6% larger. Setup after routing lost 0.096 ns
against release 1.4, on the long wires that the plan derived. IR drop rose by the 1.61 times of the
taller straps on their share, to 0.315%, within the plan's bound of 0.45%. aclk's registers came
0.134 ns after clk's at the slow corner, where the tree stage's estimate had balanced them within
0.034 ns. The plan allows 2.9 ns for the port registers at the slow corner, and aclk's mean is 2.782 ns.

Two lattice points, at (235.4, 442.3) and (1,584.0, 449.8) um, fall in the keep-outs of deint 5 and
intlv 5, so the spare stage spread their clusters over 101 x 113 and 113 x 121 um of free rows around them
(release 1.3's largest was 135.8 um in width plus height). A spare of those two clusters then lies up to
about 117 um from its centre, against 68 um in release 1.3, so the plan's 266 um from any cell to a spare
of each kind does not hold near them. The spare stage is release 1.3's and stays as it is, and a later fix
there must take that distance into its timing.

First sign-off and the aclk tree
--------------------------------

F30 was ``make signoff RELEASE=S1 SIGNOFF_ONLY=--record`` of ``881d6c7`` in a clean clone, on T15's
layout. Sign-off passed (``SIGNOFF PASS dmr_top_square: 30 passed``), and 25 of our 26 own checks
passed. The clock tree check failed at the slow corner::

    clk    registers   9904     2.648     2.781     2.856     0.207  (up to 17 buffers deep)
    clock tree: aclk registers' mean arrival minus clk registers' 0.141 ns
    clk    fe_*,uc_*     39     2.751     2.773     2.796     2.900
    aclk   s_axi_*     107     2.917     2.922     2.925     2.900
    clock tree: FAULT aclk port register u_ctrl_axi.wr_addr[6]$_DFFE_PP_ at 2.925 ns, over the insertion delay of 2.9 ns

clk's registers came out at a mean of 2.781 ns, as the plan had scaled from release 1.4 (about 2.78 ns).
aclk's small tree is brought to clk's mean by delay cells at its root, chosen on the tree stage's
estimate, which put aclk 0.034 ns after clk. Extraction put it 0.141 ns after (release 1.1: 0.028 and
0.069 ns), so aclk's port registers, which follow aclk's mean, passed the 2.9 ns limit by 25 ps. The fix
is at that root: the tree stage takes a lead (``ACLK_LEAD``, 0.15 ns for S1 and none for the other
layouts) by which aclk is aimed ahead of clk at the estimate. Without a lead the stage gives release 1.1's
tree byte for byte. The interface allows 300 ps between the two means, and the paths between the domains
are timed as synchronous paths, so only the slack of the crossing paths moves.

T16 rebuilt S1 with the lead (65 s). The tree stage's estimate put aclk 0.156 ns ahead. Sign-off's
extraction and timing checks (parasitics, slack, clocks, electrical) passed with setup +0.871 ns and hold
+0.060 ns, and our clock tree check passed:

==========================================  ====================  ====================
figure, slow corner                         T15 (F30)             T16
==========================================  ====================  ====================
clk port registers                          2.751 to 2.796 ns     2.765 to 2.816 ns
aclk port registers                         2.917 to 2.925 ns     2.718 to 2.725 ns
aclk mean minus clk mean                    +0.141 ns             -0.053 ns
setup, hold (fast corner)                   +0.931, +0.069 ns     +0.871, +0.060 ns
==========================================  ====================  ====================

At the fast corner T16's port registers lie at 1.112 to 1.126 ns (clk) and 1.148 to 1.153 ns (aclk),
under 1.3 ns. The clk port registers keep 84 ps to the slow corner's 2.9 ns, the smallest margin of S1.
The other own checks of F30 passed: scan shift through 16 chains (1,330 shifts), unknowns after reset,
both BIST runs, gating 96.6% of 10,202 flops, idle 10.2% and tracking 47.1% of 28.26 mW full load, the
floorplan check, the four view checks and the twelve runs of release 1.1's testbench on the netlist.

The closing run F31 of ``ec8c9ba`` rebuilt S1 from a clean clone with T16's setup, hold and port register figures, and passed; it and its
release bars F32 are recorded in ``release-s1.rst``.
