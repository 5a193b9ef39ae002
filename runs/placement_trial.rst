Trial placement and the size lever
==================================

We synthesized the whole design at full size and placed it with ideal clocks, scan flops swapped in
and the 16 chains stitched by location. Figures come from ``make place`` on commit ``3ca810b``
(P2), and from the same flow on the tree before ``DFE_TAPS`` was set (P1).

Size
----

The plan expected about 8,000 flops and 32,000 placed instances. Synthesis gave far more:

==============  =========  ==========  ================
``DFE_TAPS``    cells      registers   area (um2)
==============  =========  ==========  ================
96              67,707     11,167      1,652,964
64              60,674     10,163      1,547,609
==============  =========  ==========  ================

The area includes the macros. The equalizer alone is about 31,000 cells at 96 taps, most of it the
slot-multiplexed register-file read muxes and the per-lane multipliers. Since 64 is the end of the
accepted range nearest the planned size, we set ``DFE_TAPS = 64``. Nothing was cut or added to reach a
size.

Outline
-------

The floorplan sizes the core from the synthesized cell area plus the scan swap at 52% utilization of
cells and macros. For P2 this gives a die of 2,312.6 x 1,447.7 um (1.597:1) against the plan's first
estimate of about 2,050 x 1,280 um. The outline is not frozen yet.

Placement
---------

P2 report (``build/dmr_top/3_detail_place.rpt``)::

    setup worst slack (slow): 0.335 ns
    setup total negative slack (slow): 0.000 ns
    hold worst slack (fast, ideal clocks): 0.020 ns
    instances: 68207 cells, 1161172 um2 of cells, 589021 um2 of macros
    utilization: 53.6% of the core (cells and macros)
    densest tile: 64%

Setup is met with ideal clocks and placement wires, inside the 5% of the period that the plan asks for
before routing. The equivalence check proved the placed netlist equal to the RTL (functional mode,
``scan_en`` held at 0), and the early sign-off run passed its constraint checks in every mode.

Open
----

- The units are not fenced. The placer puts ``u_fe_if`` around x = 1,430 um with a spread of 1,350 um,
  although its west port registers belong at the west edge; the equalizer sits in the middle of the
  band rather than in the west half. Region guides sized from each unit's area are the next floorplan
  step, before the clock tree.
- Hold is judged with ideal clocks only.
- The density map has a 64% tile near the south-west corner of the band.
