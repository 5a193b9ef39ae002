Derivative S1
=============

S1 is release 1.4's block in a square outline of the same area, for a chip floorplan whose slot for it is
square (dmr_top specification, section Square derivative). Its function is release 1.4's, with the
quality mute and STATUS.QUALITY_SEEN as RTL: the copy of ``rtl/`` with both patches, synthesized by the
same script, whose netlist equals release 1.4's synthesized netlist byte for byte. It carries release
1.3's spare cells, placed on its own core. Every mask is new. Release 1.4 on the 1.6:1 outline stays the
block's main release and the default of ``make signoff``.

S1 is built by ``make square square-views`` and signed off by ``make signoff RELEASE=S1`` with
``signoff/dmr_top_square.toml``, which includes the locked limits unchanged and has no ``[frozen]`` table.
The layout's design inputs last changed at ``faad6ac`` (the tree stage's aclk lead); the closing commit
``ec8c9ba`` adds records only. The floorplan, the trials T14 to T16 and the first sign-off F30 are
recorded in ``square.rst``.

Release run
-----------

``make signoff RELEASE=S1 SIGNOFF_ONLY=--record`` of ``ec8c9ba`` in a clean clone, with the locked limits
beside it (run F31), 38 minutes from the RTL::

    SIGNOFF PASS dmr_top_square: 30 passed; not applicable: frozen, rebuilt, levels, record
    ...
    outline                  pass     8 passed, 0 failed
    ...
    own checks  26 passed, 0 pending, 0 failed
    RESULT PASS

F31 reproduced T16's setup, hold and port register figures; its routed DEF has sha256 ``2aa7ecaf...``, GDS ``ecef7b96...``. The record it
wrote is the ``dmr_top_square`` rows of ``signoff.csv``. Our floorplan check read the routed DEF::

    PASS  outline: 1811 x 1811 um, 1.000:1
    PASS  utilization: 52.5%
    PASS  frozen outline: core 1790.88 x 1787.94 um, die 1811.04 x 1810.62 um = 3,279,105 um2
    PASS  macros: 13 in a north row, two south corners and their tiers, pins to the centre, south gap 800 um
    PASS  keep-outs: no cell within 20 um of a macro
    PASS  pin sides: 186 pins
    PASS  routing layers: Metal1 to TopMetal1, nothing on TopMetal2
    PASS  feed points: 5 a rail at each of the north and south edges, as signoff/dmr_top_square.toml gives

and the clock tree check, at the slow corner::

    clk    registers   9904     2.648     2.774     2.844     0.196  (up to 17 buffers deep)
    clock tree: aclk registers' mean arrival minus clk registers' -0.053 ns
    clk    fe_*,uc_*     39     2.765     2.789     2.816     2.900
    aclk   s_axi_*     107     2.718     2.722     2.725     2.900
    CLOCK TREE PASS

Release bars
------------

``signoff run signoff/dmr_top_square.toml --release`` on the same clone and build after F31 (run F32):

21 minutes::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dmr_top_square: 31 passed; not applicable: frozen, rebuilt, levels

F32 compared F31's record (22 of 22) and reproduced its figures: setup +0.871 ns, hold +0.060 ns, IR
0.317% on VDD, 26.01 mW. Its DRC ran the kit's main rules only, as sign-off does for a release of over
10,000 cells; F31 ran the extra rules too, with no marker. Then ``make seen`` on the same clone rebuilt
the routed DEFs of releases 1.1 to 1.4 byte for byte as F13, F16, F19 and F25 (sha256 ``f660111f...``,
``3d3e8136...``, ``bd445898...``, ``f08c3e54...``) in 2 minutes, after the flow's changes for S1 (its
floorplan stage and the tree stage's aclk lead), and left S1's DEF as it was.

Before and after
----------------

Release 1.4's figures are those of F28, which reproduced F25's; S1's are F31's unless a row names a
trial of ``square.rst``. Sign-off's figures come from its report, ours from the own checks' reports.

========================================  ======================  ======================  ===================================================
figure                                    release 1.4 (F28)       S1 (F31)                cause of the change
========================================  ======================  ======================  ===================================================
die                                       2,289.60 x 1,432.62 um  1,811.04 x 1,810.62 um  the derivative's square outline, same area
                                          (1.598:1)               (1.0002:1)
die area                                  3,280,127 um2           3,279,105 um2           both within the locked 3,278,500 to 3,281,800 um2
utilization, cells and macros             52.6%                   52.5%                   1,258 fewer cells, core 0.07% larger
placed standard cells                     54,216                  52,958                  875 fewer fanout, 100 fewer tree and 61 fewer hold
                                                                                          buffers; release 1.2's 358 ECO cells come from
                                                                                          synthesis in S1; 52 more spare cells
cell area                                 1,095,355 um2           1,091,783 um2           as the cell count
spare clusters, cells                     57, 1,482               59, 1,534               the lattice on the square core, two points moved
                                                                                          out of the tier keep-outs (``square.rst``)
farthest cell from a cluster's centre     198.0 um                197.2 um                the lattice's reach, as planned
wire                                      3.063 m                 3.027 m                 fewer buffers; the band's long wires are as planned
setup, slow corner (func, mbist)          +1.027 ns               +0.871 ns               the worst path, u_fe_if.slot[3] to a coefficient
                                                                                          register of DFE lane 4, is 35 cells deep; its
                                                                                          placement and buffering differ, not traced
                                                                                          further; T15 had +0.931 ns before the aclk lead
setup, shift                              +22.74 ns               +22.97 ns               shift paths are short in both
hold, fast corner                         +0.086 ns               +0.060 ns               the worst end is the codeword buffer's A_ADDR[0],
                                                                                          an SRAM clocked 0.45 to 0.52 ns ahead of the
                                                                                          registers (T15; 1.4: 0.45 to 0.49 ns)
hold, slow corner                         +0.276 ns               +0.264 ns               as at the fast corner
clk port registers, slow                  2.583 to 2.620 ns       2.765 to 2.816 ns       the west and east port registers lie farther from
                                                                                          the clk pin at the south centre; the plan estimated
                                                                                          about 2.78 ns
clk port registers, fast                  1.037 to 1.054 ns       1.112 to 1.126 ns       as at the slow corner (plan: about 1.12 ns)
aclk port registers, slow                 2.706 to 2.716 ns       2.718 to 2.725 ns       the tree stage aims aclk 0.15 ns ahead of clk in S1
aclk port registers, fast                 1.143 to 1.149 ns       1.148 to 1.153 ns       as at the slow corner
port registers within their mean          0.067 ns                0.027 ns                not traced
gating share                              96.6% of 10,195 flops   96.6% of 10,202 flops   seven more spare flops, counted ungated
full-load power (workload, typical)       28.59 mW                28.35 mW                fewer buffers and less wire
idle, tracking power                      11.3%, 47.0%            10.3%, 47.1%            idle 2.93 against 3.23 mW; not traced further
sign-off power                            26.27 mW                26.01 mW                as full load
static IR drop, worse rail                0.280% (VSS)            0.317% (VDD)            the straps are 1.61 times as tall on their share;
                                                                                          the worst cell is at (728.2, 370.7) um
IR drop scaled to 1.25 x full load        0.38%                   0.43%                   scaled from sign-off's power, not rerun; the plan's
                                                                                          bound was 0.45%
scan                                      16 chains, 1,362        16 chains, 1,330        chains stitched by location on S1's placement
                                          shifts, longest 677     shifts, longest 661
coverage, lines and branches              95.8%, 94.4%            95.8%, 94.4%            same RTL and bench
mutants caught, all and control           27 of 30, 15 of 20      27 of 30, 15 of 20      same RTL and bench; the same eight survivors
synthesized cells                         41,683                  41,683                  same netlist
cycles a symbol, latencies                11; 5 and 6 cycles      11; 5 and 6 cycles      same RTL
DRC, LVS, antennas                        clean                   clean                   -
========================================  ======================  ======================  ===================================================

Sign-off's core area reads 2,822,890 um2 for S1 against 3,199,770 um2 for release 1.4: it is the extent of
the rows, and S1 has no rows under its north macro row, where release 1.4 has rows under its macros. The
floorplan core, which the utilization above uses, is 1,790.88 x 1,787.94 um (3,201,990 um2).

The causes given for the cell counts are counts of instance names by prefix in the two routed DEFs (F31's
and ``make seen``'s); why the repair of S1's placement needed fewer fanout buffers was not traced.

Hand-off views
--------------

``make square-views`` writes the views in ``build/dmr_top_square/views``: the GDS, LEF, the timing models
of the slow, typical and fast corners, the netlist, SPEF, SDC and the spare list, each corner's model
in a run of its own. F31's view checks passed: the LEF's 186 signal pins and supplies against the routed
DEF, every figure of the three timing models against flat timing, and the netlist. doc/integration.rst
(section Square derivative S1) gives the outline, the pin places and the feed points.

Open
----

- The two spare clusters beside the tiers of deint 5 and intlv 5 spread over up to 234.2 um of width and
  height, so a spare of those clusters lies up to about 117 um from its centre (release 1.3: 68 um). The
  plan's 266 um from any cell to a spare of each kind does not hold near them; a fix there must time
  that distance (``square.rst``).
- The clk port registers keep 84 ps to the slow corner's 2.9 ns, the smallest margin of S1.
- S1 departs from the requirements' 1.6:1 outline by definition; release 1.4 keeps it.
- The open items of release 1.4 that concern the function (record Release 1.4, section Open) hold for S1
  too.
