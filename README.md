# dmr_top: regenerative data path of an 8-VSB on-channel repeater

`dmr_top` takes the front end's symbol-rate samples of a main station's ATSC signal, equalizes and
trellis-decodes them, deinterleaves and Reed-Solomon corrects the bytes, then interleaves and
trellis-encodes them again and sends a root-raised-cosine shaped copy to the upconverter, exactly 54
segments after it arrived. It is built in IHP SG13G2 at 118.4 MHz (11 cycles a symbol), with 13
512x16 SRAM macros, an AXI4-Lite register interface and memory BIST. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).

![placed layout](doc/layout_placed.png)

The picture shows the placed design (north and south macro rows, logic in the band between).

**Status: not signed off.** The design is placed; clock tree, routing, GDS and the full sign-off run
are still open, and every check that cannot pass yet stands in `signoff/pending` with its reason.

## Targets and results

Figures come from commit `3ca810b` (CI run of that tree: `make check`, `make place`, equivalence and
the early sign-off run) unless the row says otherwise. Runs are recorded in [runs/runs.rst](runs/runs.rst).

| target | required | measured | state |
|---|---|---|---|
| clock `clk` | 118.4 MHz (8.4459 ns) | placed, ideal clocks: setup slack +0.335 ns at slow 1.08 V 125 C, 5% derate, 250 ps uncertainty | open until routed and signed off |
| hold | met at slow and fast, 50 ps uncertainty | ideal clocks: +0.020 ns at fast | open until the clock tree |
| throughput | one symbol per 11 cycles | 11.0000 cycles per output symbol (bench, workload_full) | met in simulation |
| slicer error latency | at most 22 cycles from its sample | 6 cycles (bench assertion on every symbol) | met in simulation |
| decision to next symbol's first feedback tap | within 11 cycles | 11 cycles (RTL assertion in the feedback section) | met in simulation |
| total delay beyond the interleaver pair | constant, at most 3 data segments | 54 segments + 5 cycles constant = 2.754 segments beyond 10,608 bytes (bench) | met in simulation |
| outline | 1.6:1, long side east-west, 52% utilization | 2,312.6 x 1,447.7 um (1.597:1), 53.6% after placement | not frozen yet |
| layers | Metal1 to TopMetal1 | nothing on TopMetal2 (floorplan check) | met so far |
| clock gating | at least 90% of flops behind gates | 95% at synthesis (gate inference report) | to be measured on the final netlist |
| SRAM enables | each macro enabled only on cycles that access it | assertion in the macro model, every bench run | met in simulation |
| idle power | at most 15% of full load | not measured | open |
| clean-signal tracking power | at most 50% of full load | not measured | open |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | not measured | open |
| DRC, LVS | clean, no waiver | not run (no GDS yet) | open |
| size | about 32,000 placed instances (estimate) | 68,207 placed instances at `DFE_TAPS = 64` | recorded in runs/placement_trial.rst |

## Building and testing

The tests run with

    bash .ci/run

which is what CI runs: the lock check, the bench on the RTL (`make check`), synthesis, the layout
through detailed placement (`make place`), equivalence of the placed netlist with the RTL, the early
sign-off run on the placed DEF, and `scripts/check_floorplan.py` against the floorplan and scan
targets. It ends with a line `N passed, M failed`.

Other targets: `make synth`, `make floorplan`, `make picture`, `make sim` (our own runs in the
simulator), `make rtl-lint`, `make signoff`. Build output goes to `build/`, which is never committed.

## Tools

The project needs the installed sign-off command `signoff`; only its verdict SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, with their versions and which
step each runs, are described in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures,
and Verilator runs the bench for sign-off.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, reference model, the macro's own simulation model |
| `constraints/` | SDC by mode (`func`, `mbist`, `shift`) and for the layout flow |
| `flow/` | floorplan, power grid, scan and placement stages (OpenROAD commands) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks (floorplan and scan targets) |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and their records |
