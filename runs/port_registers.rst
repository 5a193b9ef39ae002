Port register strips
====================

The block meets the chip at three edges: the front end on the west (``fe_*``), the upconverter on the
east (``uc_*``) and the AXI4-Lite bus in the south gap (``s_axi_*``), where the test, clock and BIST pins
also lie. Each port should see one register close to its pin, so that the chip sees a short path of
known length at the boundary. On the frozen layout R6 the placer had left the west group about 0.9 mm
from its pins, because those registers follow the logic of fe_if and the equalizer into the centre of
the band. Run R7 holds the port registers of every group in strips along its own edge.

Finding the registers
---------------------

Flat synthesis names only registers by unit, so a region for a whole unit can hold its registers but
not its gates, and trial T1 left 7,393 nets across its region's edge. The placement script therefore
fences registers alone, and finds the port registers by their connections (``flow/port_registers.tcl``,
sourced by ``flow/place.tcl`` before global placement):

- an input register takes a group's input port at D, through buffers and inverters and at most one
  2:1 selection cell, which counts only where it picks between the port and the register's own Q (a
  load enable) or is steered by scan_en (a scan mux);
- an output register drives a group's output port from Q through buffers alone.

Test, clock and BIST ports belong to no group. The AXI address, data and strobe registers load only on
a handshake, and synthesis builds their hold as an AOI gate and an inverter in front of D, hence the
selection cell. The AXI valid and ready inputs enter logic before any register and give none.

=====  ===========  ===============  ================  =====
edge   ports        input registers  output registers  total
=====  ===========  ===============  ================  =====
west   ``fe_*``     13               13                26
east   ``uc_*``     0                13                13
south  ``s_axi_*``  60               41                101
=====  ===========  ===============  ================  =====

The script stops with an error when a group has no register. We saw it do so on a floorplan database
whose ``fe_*`` ports had been disconnected::

    port_registers: west  fe_*       0 input,   0 output registers
    port_registers: no register at the fe_* ports

The strips
----------

Each strip is a region (``dbRegion`` with a ``dbGroup`` of its registers) along the group's edge. It
runs 20 um past its outer pins, and pins less than 40 um apart share a strip, so a register can stray
along the edge only as far as its neighbours' pins reach. A strip is deep enough that its registers
fill half of it, and at least two register widths (33.6 um) on the west and east or six rows
(22.68 um) on the south. Between the core edge and each strip a lane is left free of any region,
9.6 um (20 sites) on the west and east and 4 rows (15.12 um) on the south. From the R7 placement log
and the routed database:

============  =========  ============  =============  ==========  ===========
strip         registers  size (um)     origin (um)    lane (um)   lane filled
============  =========  ============  =============  ==========  ===========
port_west_0   24         33.6 x 151.2  19.7, 457.4    9.6         21%
port_west_1   2          33.6 x 45.4   19.7, 752.2    9.6         8%
port_east_0   13         33.6 x 71.8   2236.3, 578.3  9.6         65%
port_south_0  101        311.5 x 41.6  1035.4, 26.5   15.12       69%
============  =========  ============  =============  ==========  ===========

The west pins fall into two runs: ``fe_sample``, ``fe_error`` and ``fe_valid`` between y = 480 and
588 um, and the two sync inputs at 773 um. The south pins are one run of 2.4 um pitch. The lanes hold
what lies between a pin and its register: the port buffers, the hold cells on the input paths and, in
the south, the AXI load-enable gates (86 buffers, 61 delay cells and 57 AOI gates there).

What failed first
-----------------

- The first strips started at the core edge, at 30% fill, with the region type ``INCLUSIVE``, so that
  the port buffers could share them. Global placement let other cells in (6, 10 and 60 of them), but
  detailed placement moved every one of them out, and the port buffers inserted after placement landed
  behind the strips. On the west they stood at x = 44 um, past the strip's inner side, and the
  ``s_axi_wdata`` buffers at the strip's east end (x = 1,350 um), so each input wire ran from the pin
  through the strip and back. The type ``SUGGESTED`` gave the same placement figures. The legalizer
  treats every region as a fence, so the strips are now declared ``EXCLUSIVE`` and stand behind the
  lane. With the lane the buffers stand at the pins (the west ones at x = 10 to 18 um).
- One strip per edge, 340 um long on the west, let registers slide along it towards their logic.
  After the south strip's ends were put on the site grid, the sync registers sat about 130 um below
  their pins, and the west group's largest distance after global placement rose from 99 to 177 um.
  Splitting the strips where the pins are more than 40 um apart brought it to 92 um.

We changed no other setting and ran no sweep. The site-grid change moved the south strip's ends by
less than one site, yet setup after route repair went from +1.125 to +0.753 ns, and the split strips
gave +1.024 ns. We read slack differences of a few tenths between these layouts as placement noise
rather than an effect of the strips.

Results
-------

R6 is the frozen flow rebuilt from ``c044968`` (final DEF ``2a70e03803fc``, equal to the frozen
layout). R7 is the same flow with the split strips (final DEF ``72ea96fb8542``). Distances are
Manhattan, from the pin to the register's centre, read on the routed database with
``report_port_distances``. Port slacks are the worst path from or to each group's ports on the routed
database, with parasitics from ``extract_parasitics`` and the platform's rules (setup at the slow
corner, hold at the fast one).

==========================================  ===============  ===============
figure                                      R6               R7
==========================================  ===============  ===============
west, pin to register, max / mean (um)      1,063 / 896      94 / 63
east, pin to register, max / mean (um)      105 / 76         55 / 42
south, pin to register, max / mean (um)     118 / 54         133 / 60
west inputs, setup / hold (ns)              +1.52 / +0.07    +1.47 / +0.16
west outputs, setup / hold (ns)             +1.17 / +0.19    +1.69 / +0.13
east outputs, setup / hold (ns)             +3.83 / +0.13    +3.84 / +0.11
south inputs, setup / hold (ns)             +6.24 / +0.10    +6.37 / +0.09
south outputs, setup / hold (ns)            +7.54 / +0.14    +7.51 / +0.15
placement report, setup / hold (ns)         +0.375 / -0.178  +0.347 / -0.099
global route, edges over adjusted capacity  0                3, 1 track each
setup WNS after route repair (route.log)    +1.029           +1.024
hold WNS after route repair, fast (ns)      +0.101           +0.100
router DRC markers after detailed route     0                0
``make floorplan-check``                    8 passed         8 passed
cells                                       51,489           51,778
area of cells (um2)                         1,072,359        1,073,508
densest 250 um tile                         64%              66%
==========================================  ===============  ===============

The placement report times ideal clocks, so its hold figure is repaired after the tree. The overflow
counts come from global routing of each tree-stage database, run again with ``-verbose``. In R7 three
vertical gcell edges end one track over their adjusted capacity with free tracks left, so no edge is
over its real capacity. They lie at x = 677 and 1,577 um in the band, far from any strip. Both layouts
reached GDS through ``make final views``.

The west registers now sit within 94 um of their pins, and the ``fe_error`` outputs gained 0.52 ns of
setup. The west inputs did not gain, because hold repair had already turned their port buffers into
delay cells in R6 (``sg13g2_dlygate4sd1_1``, about 0.50 ns) and chose the larger
``sg13g2_dlygate4sd3_1`` (0.64 ns) in R7, where the short wire leaves the 0 ns minimum input delay
less hold.

A sign-off run of the slack, clocks and electrical checks on each layout passed all three on both:

=================================  ===============================  ==================================
figure                             R6                               R7
=================================  ===============================  ==================================
setup, func, slow (ns)             +0.944                           +0.993
hold, func, fast (ns)              +0.076 (fe_field_sync to its     +0.061 (u_rs.u_buffer_ctrl
                                   register)                        mem_addr[6] to the codeword SRAM)
fe_error output setup, slow (ns)   +1.280                           +1.891
port skew, clk / aclk (ns)         0.073 / 0.003                    0.080 / 0.009
clock skew (ns)                    0.179                            0.245
=================================  ===============================  ==================================

The flow stays deterministic. Two builds of the strips from the same floorplan gave the same placed
DEF.

Open
----

- The south group was already near its pins. Its strip sits behind a lane of 15 um, and the AXI
  registers still spread along its 311 um, so the largest distance grew from 118 to 133 um
  (``s_axi_rresp[0]``, whose pin lies at the east end of the AXI pins).
- Only the registers moved. fe_if's own logic stays near x = 1,000 um, and the west end of the band is
  still light (3 to 35% by tile).
- Not run: the whole sign-off, the DRC deck, our own checks and the equivalence check. The clock
  figures in the dmr_top interface (section Clock latency) come from F4.

The figures were read with these lines in a session of the router, from the project's root::

    source flow/setup.tcl
    set ::clock_tree_built 1
    load_stage 5_route
    source flow/port_registers.tcl
    report_port_distances
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_route.spef
    read_spef $build/5_route.spef
    report_checks -from [get_ports fe_* -filter "direction == input"] -path_delay max -scene slow -format end
    report_checks -from [get_ports fe_* -filter "direction == input"] -path_delay min -scene fast -format end

and the same ``report_checks`` with ``-to`` for the output ports, and for ``uc_*`` and ``s_axi_*``.
