Hand-off view checks
====================

``make views`` writes the abstract, the timing models of the slow, typical and fast corners, the netlist,
the SPEF and the SDC that chip integration reads. ``make views-check`` holds each of them to the routed
design it came from, and ``make signoff`` runs it with the own checks. Each script is short and prints a
last line ``... PASS`` or ``... FAIL``, and a fault it cannot judge (a missing file, an unread section, a
crash) fails too.

=============================  ==================================  ============================================
Target file                    Script                              Passes when
=============================  ==================================  ============================================
``lef.pass``                   ``scripts/check_lef.py``            every pin of the abstract has the layer and
                                                                   shapes of the routed DEF's pin (so also its
                                                                   side), the size is the die, Metal1 to
                                                                   TopMetal1 each carry an obstruction over the
                                                                   whole die, and nothing lies on TopMetal2
``timing_model_CORNER.pass``   ``scripts/check_timing_model.tcl``  the timing tool reads the model, and each
                                                                   figure agrees with flat timing of the routed
                                                                   block at the same corner within the
                                                                   tolerance of the interface document, section
                                                                   Hand-off views (10 ps)
``netlist.pass``               ``scripts/check_netlist_views.py``  the netlist has exactly the instances,
                                                                   masters and connections of the netlist that
                                                                   the sign-off run wrote for its gate
                                                                   simulation, the sign-off configuration reads
                                                                   the DEF beside the views, and the SPEF has a
                                                                   D_NET for every net with a load or a port
=============================  ==================================  ============================================

The timing model check runs OpenROAD's ``sta`` twice. The flat session reads the corner's cell and SRAM
Liberty, the hand-off netlist and SPEF, and from the hand-off SDC the clocks, case analysis, derates,
loads and false paths. The model session reads only the model, under a wrapper with the same ports and
the same constraints. Both set every data port to delay 0 from its clock and no uncertainty, so that the
period less the worst setup slack is the setup figure, the negative hold slack the hold figure, and the
same for clock-to-output. The clock tree figures are the earliest and latest arrival at a register or
macro clock pin, without derates, against the models' first table entry (zero input slew). That gives
730 figures a corner: 194 setup, 188 hold, 170 of each clock-to-output and 8 clock tree paths.

Run
---

We ran ``make views-check`` once on the views that the flow of ``c044968`` builds in our own build folder
(netlist ``7a14e95ddab4``, SPEF ``74d72350e37c``, models slow ``a9dcf3b2822f``, typical ``20fa28c13a8e``,
fast ``3e697678df53``), against the sign-off run ``--only parasitics`` in ``build/signoff_test``::

    lef: 186 signal pins and VDD, VSS against build/dmr_top/final.def, size 2289.6 x 1432.62 um
    lef: obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    LEF PASS
    netlist: 51502 instances in build/dmr_top/views/dmr_top.v, 51502 in build/signoff_test/layout/final.v
    parasitics: 51792 nets in build/dmr_top/views/dmr_top.spef, 50913 loaded nets in the netlist, 0 without
      parasitics; 885 nets with a driver alone (_00165_, _00166_, ...)
    NETLIST PASS
    timing model slow: 730 figures compared, largest difference +34.1 ps (s_axi_arvalid hold rise), tolerance 10 ps
    timing model slow: FAULT s_axi_arvalid hold fall: model 1.9391 ns, flat 1.9099 ns
    ...
    TIMING MODEL FAIL

Model less flat, in ps, over every bit and edge:

======================  ==============  ==============  ==============
figure                  slow            typical         fast
======================  ==============  ==============  ==============
setup                   -0.6 to +0.5    -0.5 to +0.4    -0.2 to +0.4
hold                    -0.4 to +34.1   -0.4 to +20.8   -0.3 to +13.6
clock-to-output, max    +0.4 to +3.0    +0.2 to +1.4    -0.1 to +0.8
clock-to-output, min    -2.4 to +0.8    -1.9 to +0.4    -0.9 to +0.1
clock tree paths        0.0 to +0.3     -0.1 to +0.1    -0.2 to 0.0
======================  ==============  ==============  ==============

All three models fail on the same six figures, the hold of s_axi_arvalid, s_axi_awvalid and s_axi_wvalid
at both edges: the models ask 29 to 34 ps more hold than flat timing at the slow corner, up to 21 ps at
typical and up to 14 ps at fast. Every other figure agrees within 7.7 ps (the hold of the AXI address and strobe
inputs), and setup and the clock tree paths within 0.6 ps. The flat worst hold path of s_axi_arvalid
ends at ``u_ctrl_axi.rd_addr[0]``, through the input buffer, a hold buffer and three gates of the read
address multiplexer whose select it drives. We have not found which path the model generator took there.
The error is on the safe side, since the chip then adds hold delay that the block would not need, but it
stays outside the tolerance, so these checks fail and ``make signoff`` with them.

Two facts came out of matching the figures and now stand in the interface document: the setup and hold
arcs already hold the SDC's 5% derates, while clock-to-output and clock tree arcs are nominal, and no arc
holds clock uncertainty. With the derates left off the model session, clock-to-output differed by 5%
(163 ps on fe_error[0]), and the setup of fe_field_sync, worked out by hand from the flat path, matched
the model's table to 0.5 ps only with the derates in and the 250 ps of setup uncertainty out.

The netlist check counts 885 nets with a single pin and no port. Most are unused outputs of flops and
gates. Six are outputs of ``rebuffer*`` inverters on ``u_mbist.bist_din[10]`` to ``[15]`` that timing
repair left without a load (``net2545`` and five more), and the SPEF leaves them out.

Release 1.2
-----------

The hold pessimism of the three AXI valid inputs has its cause. The layout tool that writes the models
times two inputs of one gate that carry the same signal as switching together, by default. Each valid
input drives the select of the hold multiplexers of the AXI capture registers in ``u_ctrl_axi``
(``wr_addr``, ``rd_addr``, ``wr_strb``), and in each ``sg13g2_a22oi_1`` of them the select reaches B2 and
its inverse, one inverter later, reaches A1. Timed together, the early B2 to Y arc came out about 33 ps
faster, with a sharper edge, so the earliest arrival at the capture flops and with it the models' hold
figure moved by that much. OpenSTA's flat timing and sign-off time the inputs one at a time. Both
sessions saw the same 14 hold endpoints (all ``u_ctrl_axi`` flops on aclk) and clock paths within 0.2
ps. The slow corner's worst case, the falling ``s_axi_awvalid`` at ``u_ctrl_axi.wr_addr[3]``, from flat
sessions of each tool on the views of release 1.1::

    gate _58179_ B2 to Y delay    sta 0.1338 ns   layout tool 0.1007 ns (default)   0.1348 ns (one at a time)
    hold figure                   sta 1.8723 ns   layout tool 1.9129 ns (= model)   1.8725 ns

The views of release 1.2 are therefore written with that timing turned off (``tools/timing_model.tcl``).
Written so from the views of release 1.1, the models' hold figures agreed with flat timing within 0.6 ps
at every corner, and no setup, clock-to-output or clock tree figure moved. On the ECO's views of the
closing run F16 of release 1.2, model less flat, in ps:

======================  ==============  ==============  ==============
figure                  slow            typical         fast
======================  ==============  ==============  ==============
setup                   -0.7 to +1.2    -0.4 to +1.3    -0.3 to +1.7
hold                    -0.4 to +0.6    -0.3 to +0.4    -0.3 to +0.3
clock-to-output, max    +0.3 to +2.0    0.0 to +1.2     0.0 to +0.8
clock-to-output, min    -1.2 to +0.8    -1.0 to +0.1    -0.7 to +0.1
clock tree paths        +0.1 to +0.4    -0.3 to +0.1    -0.1 to +0.1
======================  ==============  ==============  ==============

Every figure lies within the 10 ps tolerance, and the 50 ps allowance for pessimistic input figures is
no longer used. The layout stages' own hold repair also ran with the default timing, which may have
left the capture flops of the AXI inputs slightly less hold margin than it saw; sign-off's hold slack
of those paths was not read separately.

Seen to fail
------------

=============  =======================================================  ==========================================
Check          Broken input                                             Result
=============  =======================================================  ==========================================
lef            a copy of the abstract with fe_sample[0] 10 um north     ``pin fe_sample[0] is at Metal3 (0 509.28)
                                                                        (0.72 509.48) on the west side in the
                                                                        abstract, at Metal3 (0 499.28) (0.72
                                                                        499.48) on the west side in the DEF``,
                                                                        LEF FAIL
timing model   the fast model checked against the slow flat figures     730 figures compared, largest
                                                                        difference -2253.4 ps (scan_out[2]
                                                                        clock_to_output_max rise), 730 faults
                                                                        (``aclk latency_max rise: model 1.0794
                                                                        ns, flat 2.5144 ns`` first), TIMING
                                                                        MODEL FAIL
netlist        a copy of the netlist with ``_42022_`` an sg13g2_buf_2,  ``instance _42022_ differs: sg13g2_buf_2
               and a copy of the SPEF without ``*D_NET *1``             against sg13g2_buf_1``, ``net _00001_ has
                                                                        no D_NET``, NETLIST FAIL
=============  =======================================================  ==========================================

Not checked
-----------

- The SDC view is read by the timing model check (clocks, case analysis, derates, loads and false paths),
  but its port budgets, which refer to an inner clock pin, are not compared with anything.
- The flat side uses the hand-off SPEF, which is nominal. Timing at the slow and fast corners with the
  sign-off run's maximum and minimum RC is the sign-off command's, and the models do not claim it.
- The models' tables are compared at zero input slew and 10 fF only, the conditions of the hand-off
  constraints. Other slews and loads are the tables' own.
- The GDS is sign-off's (DRC, LVS), and the abstract's antenna figures are not checked.
