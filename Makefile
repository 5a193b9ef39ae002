TOP := dmr_top
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# The layout through routing and fill in $(B), and the release, that layout with its spare clusters, in
# $(S).
S := build/$(TOP)
B := $(S)/base

# The core's width and height in um, fixed at RTL freeze. Left empty, the floorplan sizes the core from
# the synthesized area.
CORE_SIZE := 2269.44 1409.94
FLOORPLAN ?= floorplan
SPARE_BASE ?= $(B)

design = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')
RTL_FILES := $(call design,["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
TESTS := $(patsubst +test=%,%,$(call design,["bench"]["plusargs"]))
UNITS := $(patsubst tests/units/%_tb.sv,%,$(wildcard tests/units/*_tb.sv))
SIM_MODELS := tb/cells/sg13g2_slgcp_1.v tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv
# Packages and modules of tb/ that every unit bench may use: the macro preload, and the transmitter model
# and AXI master of the locked testbench.
UNIT_PACKAGES := tb/sram_preload_pkg.sv tb/dmr_model_pkg.sv tb/axi_lite_master.sv

# The locked testbench with the quality mute's runs and checks added, and then the late checks of
# gate_edges, are patches, which make applies in this order to a copy of tb/ in $(BENCH_SRC). The copy's
# design.json names the RTL in rtl/ and the copy's bench files, and is the design that sign-off judges.
BENCH_PATCH := tests/bench/quality.patch tests/bench/late_checks.patch
BENCH_SRC := $(S)/src
BENCH_COPY := $(addprefix $(BENCH_SRC)/,$(BENCH_FILES))
SDC := constraints/common.sdc constraints/async_inputs.sdc constraints/synth.sdc constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc constraints/flow.sdc
SIGNOFF := signoff run signoff/$(TOP).toml -j 8
# Python with the KLayout module, for the GDS checks.
PYTHON_EXE ?= python3

.DELETE_ON_ERROR:
.PHONY: all rtl-lint gating-proof sim units synth floorplan place picture check early floorplan-check equivalence cts route base final views spare views-check signoff clean FORCE
all: place

include tools/tools.mk

# CONTENT STAMPS
# A stamp changes only when the content of its inputs changes, so that a fresh checkout, or an earlier
# stage that gives the same result again, rebuilds nothing behind it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(B)/stamps/%: FORCE
	$(stamp)

$(S)/stamps/%: FORCE
	$(stamp)

STAMP_floorplan = $(CORE_SIZE)
STAMP_cts = $(CTS_OPTIONS)$(if $(ACLK_LEAD), aclk lead $(ACLK_LEAD))
$(B)/stamps/synth: $(RTL_FILES) tools/synth.tcl $(SDC)
$(B)/stamps/floorplan: $(B)/synth/synth.v flow/setup.tcl flow/$(FLOORPLAN).tcl $(SDC)
$(B)/stamps/scan_swap: $(B)/1_floorplan.odb flow/setup.tcl flow/scan_swap.tcl
$(B)/stamps/pdn: $(B)/2_scan_swap.odb flow/setup.tcl flow/pdn.tcl
$(B)/stamps/place: $(B)/2_pdn.odb flow/setup.tcl flow/place.tcl flow/port_registers.tcl
$(B)/stamps/scan_stitch: $(B)/3_global_place.odb flow/setup.tcl flow/scan_stitch.tcl
$(B)/stamps/detail_place: $(B)/3_scan_stitch.odb flow/setup.tcl flow/detail_place.tcl
$(B)/stamps/report_place: $(B)/3_detail_place.odb flow/setup.tcl flow/report_place.tcl
$(B)/stamps/cts: $(B)/3_detail_place.odb flow/setup.tcl flow/cts.tcl $(SDC)
$(B)/stamps/route: $(B)/4_cts.odb flow/setup.tcl flow/route.tcl $(SDC)
$(B)/stamps/finish: $(B)/5_route.odb flow/setup.tcl flow/finish.tcl $(SDC)
$(B)/stamps/gds: $(B)/final.def flow/gds.py
$(B)/stamps/report_final: $(B)/6_final.odb flow/setup.tcl flow/report_place.tcl
$(B)/stamps/views: $(B)/6_final.odb flow/setup.tcl flow/views.tcl $(SDC)
$(B)/stamps/equivalence: $(B)/3_detail_place.odb $(RTL_FILES) tools/equivalence.sh
$(B)/stamps/sim: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
$(S)/stamps/spare: $(SPARE_BASE)/6_final.odb flow/setup.tcl eco/spare.tcl
$(S)/stamps/spare_route: $(S)/1_eco_edit.odb flow/setup.tcl eco/route.tcl
$(S)/stamps/spare_finish: $(S)/5_route.odb flow/setup.tcl flow/finish.tcl
$(S)/stamps/spare_report: $(S)/6_final.odb flow/setup.tcl flow/report_place.tcl eco/spare_report.tcl
$(S)/stamps/spare_views: $(S)/6_final.odb flow/setup.tcl flow/views.tcl $(SDC)
$(S)/stamps/spare_list: $(S)/6_final.odb flow/setup.tcl eco/spare_list.tcl
$(S)/stamps/gds: $(S)/final.def flow/gds.py

# STEPS
# The cell and macro models come from the testbench, whose warnings are not the RTL's. The package's
# constants are shared with the testbench, so some go unused here, and the gating cell's model is a latch,
# which lint takes for an asynchronous use of a gate's enable.
rtl-lint:
	@mkdir -p $(B)
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module $(TOP) $(RTL_FILES) \
	  tb/sram_preload_pkg.sv $(SIM_MODELS) \
	  > $(B)/lint.log 2>&1 \
	  || { cat $(B)/lint.log; exit 1; }
	@! grep -A4 -E '^%(Warning|Error)[^:]*: rtl/' $(B)/lint.log

# The byte-rate units' clock requests: in any state and with any inputs, no register and no macro request
# of the unit changes while its output active is low.
gating-proof:
	python3 scripts/gating_proof.py --work $(B)/gating_proof $(RTL_FILES)

sim: $(foreach test,$(TESTS),$(B)/sim/$(test).log)

units: $(foreach unit,$(UNITS),$(B)/units/$(unit).log)

synth: $(B)/synth/synth.v

floorplan: $(B)/2_pdn.odb

place: $(B)/3_detail_place.rpt

cts: $(B)/4_cts.odb

route: $(B)/5_route.odb

# The layout without spares, and the release.
base: $(B)/final.def $(B)/6_final.rpt

final: $(S)/final.def $(S)/final.gds $(S)/6_final.rpt $(S)/views/$(TOP)_spares.txt doc/layout.png

spare: final

# Hand-off views beside the GDS and DEF: abstract, timing model of each corner, netlist, parasitics,
# constraints and the spare list.
VIEW_CORNERS := slow typ fast

views: $(S)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(S)/views/$(TOP)_$(corner).lib) $(S)/views/$(TOP)_spares.txt

picture: $(B)/3_detail_place.png

$(B)/3_detail_place.png: $(B)/3_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/3_detail_place.def PICTURE_PNG=$@ \
	  openroad -gui -no_init flow/picture.tcl > $(B)/picture.log 2>&1

# The routed layout of the release, small, for the documents.
doc/layout.png: $(S)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(S)/final.def PICTURE_PNG=$(S)/layout.png PICTURE_WIDTH=640 \
	  openroad -gui -no_init flow/picture.tcl > $(S)/layout_picture.log 2>&1
	cp $(S)/layout.png $@

# GDS
# The DEF with the kit's cell and macro layouts, merged in KLayout.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORY := RM_IHPSG13_1P_512x16_c2_bm_bist

define merge_gds
	klayout -zz -rd design=$(1)/final.def -rd gds=$(1)/final.gds -rd top=$(TOP) -rd tech=$(PLATFORM)/sg13g2.lyt \
	  -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAMS)/lef/$(MEMORY).lef" \
	  -rd cells="$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAMS)/gds/$(MEMORY).gds" \
	  -r flow/gds.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef

$(B)/final.gds: $(B)/stamps/gds
	$(call merge_gds,$(B))

$(S)/final.gds: $(S)/stamps/gds
	$(call merge_gds,$(S))

# TESTBENCH COPY
$(BENCH_SRC)/design.json $(BENCH_COPY) &: $(BENCH_PATCH) scripts/bench_copy.py design.json $(BENCH_FILES)
	python3 scripts/bench_copy.py $(addprefix --patch ,$(BENCH_PATCH)) --out $(BENCH_SRC)

check: $(BENCH_SRC)/design.json
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).check

early: $(B)/3_detail_place.rpt $(BENCH_SRC)/design.json
	$(SIGNOFF) --early $(B)/3_detail_place.def --out build/signoff/$(TOP).early

# The floorplan, pin and scan targets on the placed DEF, with the kit paths that make exports.
floorplan-check: $(B)/3_detail_place.rpt
	python3 scripts/check_floorplan.py $(B)/3_detail_place.def

equivalence: $(B)/equivalence/report.json

# The sign-off command runs first and whole, then our own checks and those of the hand-off views on the
# routed design with its extracted parasitics, also when its verdict is not PASS. Its printout stays
# beside its folder, and the summary judges both. A failed check would leave the .pass file and report of
# an earlier run in place, so those are removed first. SIGNOFF_OUT and SIGNOFF_ONLY serve short trials,
# which end in a PARTIAL verdict and so fail too. The own checks also run the locked testbench, without the
# quality mute's additions, on the routed netlist.
SIGNOFF_NAME := $(TOP)
SIGNOFF_LAYOUT := $(S)
SIGNOFF_STAGE := final
SIGNOFF_BUILD := final views
SIGNOFF_SOURCES := $(BENCH_SRC)/design.json
SIGNOFF_OVERRIDES := CHECK_BENCH="$(BENCH_COPY)"
SIGNOFF_LOCKED := $(foreach test,$(TESTS),locked_$(test)=build/checks/$(SIGNOFF_STAGE)/$(test).locked)
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_ONLY ?=
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef
SIGNOFF_VIEWS := build/checks/$(SIGNOFF_STAGE)_views
SIGNOFF_CHECKS = $(foreach check,scan_shift xprop bist_mbist bist_mbist_fail gating_share power clock_skew_slow \
  clock_skew_fast outline,$(check)=build/checks/$(SIGNOFF_STAGE)/$(check)) \
  $(foreach check,lef $(foreach corner,$(VIEW_CORNERS),timing_model_$(corner)) netlist,views_$(check)=$(SIGNOFF_VIEWS)/$(check)) \
  $(SIGNOFF_LOCKED)

signoff: $(SIGNOFF_BUILD) $(SIGNOFF_SOURCES)
	@mkdir -p $(dir $(SIGNOFF_OUT))
	-signoff run signoff/$(SIGNOFF_NAME).toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ONLY) 2>&1 | tee $(SIGNOFF_OUT).log
	rm -f $(foreach folder,build/checks/$(SIGNOFF_STAGE) $(SIGNOFF_VIEWS),$(folder)/*.pass $(folder)/*.rpt $(folder)/*.log)
	-$(MAKE) -k own-checks views-check locked-bench CHECK_STAGE=$(SIGNOFF_STAGE) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  CHECK_NETLIST=$(SIGNOFF_LAYOUT)/final.v CHECK_DEF=$(SIGNOFF_LAYOUT)/final.def \
	  VIEW_BUILD=$(SIGNOFF_LAYOUT) VIEW_CONFIG=signoff/$(SIGNOFF_NAME).toml V=$(SIGNOFF_VIEWS) $(SIGNOFF_OVERRIDES) \
	  CHECK_SPEF=$(call SIGNOFF_SPEF,typ_1p20V_25C) \
	  CHECK_SPEF_SLOW=$(call SIGNOFF_SPEF,slow_1p08V_125C) CHECK_SPEF_FAST=$(call SIGNOFF_SPEF,fast_1p32V_m40C)
	python3 scripts/signoff_summary.py --log $(SIGNOFF_OUT).log $(SIGNOFF_CHECKS) > $(SIGNOFF_LAYOUT)/signoff_summary.txt; \
	  status=$$?; cat $(SIGNOFF_LAYOUT)/signoff_summary.txt; exit $$status

clean:
	rm -rf $(S) build/signoff build/checks

# OWN CHECKS
# Scan shift, unknowns after reset, memory BIST, clock gating, workload power, the clock tree and the
# outline, on one stage's netlist and layout: the placed design by default, the routed one with
# CHECK_STAGE=final. Each run copies its inputs to build/checks/STAGE first, so that a stage rebuilt
# meanwhile cannot mix two designs. CHECK_SPEF is the typical corner's parasitics, for power, and
# CHECK_SPEF_SLOW and CHECK_SPEF_FAST those of the clock tree's corners. CHECK_BENCH can name another copy
# of the bench.
CHECK_STAGE ?= 3_detail_place
CHECK_NETLIST ?= $(B)/$(CHECK_STAGE).v
CHECK_DEF ?= $(B)/$(CHECK_STAGE).def
CHECK_SPEF ?= $(wildcard $(B)/$(CHECK_STAGE).spef)
CHECK_SPEF_SLOW ?= $(CHECK_SPEF)
CHECK_SPEF_FAST ?= $(CHECK_SPEF)
C := build/checks/$(CHECK_STAGE)
CHECK_PARASITICS := $(if $(CHECK_SPEF),$(C)/parasitics.spef)
CHECK_CORNER_PARASITICS := $(if $(CHECK_SPEF_SLOW),$(C)/parasitics_slow.spef) $(if $(CHECK_SPEF_FAST),$(C)/parasitics_fast.spef)
CHECK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_RTL ?= $(RTL_FILES)
CHECK_PACKAGES := $(filter %_pkg.sv,$(CHECK_RTL))
CHECK_BENCH ?= $(BENCH_FILES)
CHECK_PLAN ?= main
MACRO_MODEL := tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv
WORKLOADS := workload_full workload_track workload_idle
CLK_PERIOD_PS := $(shell python3 -c 'import json; print(1000 * json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: own-checks scan-sim xprop bist-sim gating-share power clock-skew outline
own-checks: scan-sim xprop bist-sim gating-share power clock-skew outline

scan-sim: $(C)/scan_shift.pass

xprop: $(C)/xprop.pass

bist-sim: $(C)/bist_mbist.pass $(C)/bist_mbist_fail.pass

gating-share: $(C)/gating_share.pass

power: $(C)/power.pass

clock-skew: $(C)/clock_skew_slow.pass $(C)/clock_skew_fast.pass

outline: $(C)/outline.pass

# The netlist, layout and parasitics are copied together, and their checksums kept in inputs.txt.
CHECK_COPIES := $(C)/netlist.v $(C)/layout.def $(CHECK_PARASITICS) $(CHECK_CORNER_PARASITICS)
$(CHECK_COPIES) &: $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_SPEF_SLOW) $(CHECK_SPEF_FAST)
	@mkdir -p $(C)
	cp $(CHECK_NETLIST) $(C)/netlist.v
	cp $(CHECK_DEF) $(C)/layout.def
	$(if $(CHECK_SPEF),cp $(CHECK_SPEF) $(C)/parasitics.spef)
	$(if $(CHECK_SPEF_SLOW),cp $(CHECK_SPEF_SLOW) $(C)/parasitics_slow.spef)
	$(if $(CHECK_SPEF_FAST),cp $(CHECK_SPEF_FAST) $(C)/parasitics_fast.spef)
	{ echo "copies of $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_SPEF_SLOW) $(CHECK_SPEF_FAST)"; \
	  sha256sum $(CHECK_COPIES); } > $(C)/inputs.txt

# Cell models from the Liberty functions. Registers change 100 ps after their clock edge, so that one
# behind more of the tree's zero-delay buffers than its neighbour still samples the neighbour's old value.
$(C)/cells.v: $(C)/netlist.v scripts/liberty_models.py
	python3 scripts/liberty_models.py --liberty $(CHECK_LIBERTY) --delay 0.1 --output $@ $<

$(C)/scan_chains.svh: $(C)/netlist.v scripts/scan_chains.py scripts/netlist.py
	python3 scripts/scan_chains.py $< --include $@ --report $(C)/scan_chains.txt

# Reports are kept when a check fails; only its .pass file is missing then.
$(C)/gating_share.pass: $(C)/netlist.v scripts/gating_share.py scripts/netlist.py
	python3 scripts/gating_share.py $< > $(C)/gating_share.rpt || { cat $(C)/gating_share.rpt; exit 1; }
	@cat $(C)/gating_share.rpt
	@touch $@

$(C)/power.pass: $(C)/layout.def $(CHECK_PARASITICS) $(foreach workload,$(WORKLOADS),$(C)/activity/$(workload).saif) scripts/power.tcl
	POWER_DEF=$(C)/layout.def POWER_SPEF="$(CHECK_PARASITICS)" POWER_SCOPE=$(BENCH_TOP)/dut POWER_REPORT=$(C)/power.rpt \
	  POWER_ACTIVITY="$(foreach workload,$(WORKLOADS),$(workload)=$(C)/activity/$(workload).saif)" \
	  openroad -no_init -threads 4 -exit scripts/power.tcl > $(C)/power.log 2>&1 || { tail -20 $(C)/power.log; exit 1; }
	@cat $(C)/power.rpt
	@touch $@

# The clock tree at the slow and the fast corner, each with its own parasitics.
$(C)/clock_skew_%.pass: $(C)/layout.def $(CHECK_CORNER_PARASITICS) scripts/clock_skew.tcl doc/interface.rst
	SKEW_CORNER=$* SKEW_DEF=$(C)/layout.def SKEW_SPEF="$(filter %_$*.spef,$(CHECK_CORNER_PARASITICS))" \
	  SKEW_REPORT=$(C)/clock_skew_$*.rpt \
	  openroad -no_init -threads 4 -exit scripts/clock_skew.tcl > $(C)/clock_skew_$*.log 2>&1 \
	  || { tail -20 $(C)/clock_skew_$*.log; exit 1; }
	@cat $(C)/clock_skew_$*.rpt
	@touch $@

# Outline, utilization, macros, pin sides and layers on the stage's DEF. The routed one is also held to
# the frozen core size and die area.
$(C)/outline.pass: $(C)/layout.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --plan $(CHECK_PLAN) $(if $(filter final 6_final,$(CHECK_STAGE)),--routed) $(C)/layout.def \
	  > $(C)/outline.rpt 2>&1 || { cat $(C)/outline.rpt; exit 1; }
	@cat $(C)/outline.rpt
	@touch $@

# HAND-OFF VIEWS
# The abstract against the routed DEF, each timing model against flat timing of the routed block at its
# corner (the flat side first, in a session of its own), and the netlist and SPEF against what the
# sign-off run in SIGNOFF_OUT read.
VIEW_BUILD ?= $(B)
VIEW_CONFIG ?= signoff/$(TOP).toml
VB := $(VIEW_BUILD)/views/$(TOP)
V ?= build/checks/views
.PHONY: views-check
views-check: $(V)/lef.pass $(foreach corner,$(VIEW_CORNERS),$(V)/timing_model_$(corner).pass) $(V)/netlist.pass

$(V)/lef.pass: $(VB).lef $(VIEW_BUILD)/final.def scripts/check_lef.py
	@mkdir -p $(V)
	python3 scripts/check_lef.py $(VB).lef $(VIEW_BUILD)/final.def > $(V)/lef.log 2>&1 || { cat $(V)/lef.log; exit 1; }
	@cat $(V)/lef.log
	@touch $@

MODEL_CHECK = MODEL_CORNER=$* MODEL_LIB=$(VB)_$*.lib MODEL_NETLIST=$(VB).v \
  MODEL_SPEF=$(VB).spef MODEL_SDC=$(VB).sdc MODEL_FIGURES=$(V)/timing_model_$* \
  sta -no_init -exit scripts/check_timing_model.tcl

$(V)/timing_model_%.pass: $(VB)_%.lib $(addprefix $(VB),.lef .v .sdc .spef) scripts/check_timing_model.tcl doc/interface.rst
	@mkdir -p $(V)
	MODEL_SIDE=flat $(MODEL_CHECK) > $(V)/timing_model_$*.flat.log 2>&1 || { tail -5 $(V)/timing_model_$*.flat.log; exit 1; }
	MODEL_SIDE=model $(MODEL_CHECK) > $(V)/timing_model_$*.log 2>&1 || { grep '^timing model\|^TIMING\|rror' $(V)/timing_model_$*.log; exit 1; }
	@grep '^timing model\|^TIMING' $(V)/timing_model_$*.log
	@touch $@

$(V)/netlist.pass: $(VB).v $(VB).spef $(SIGNOFF_OUT)/layout/final.v scripts/check_netlist_views.py
	@mkdir -p $(V)
	python3 scripts/check_netlist_views.py $(VB).v $(VB).spef --signoff $(SIGNOFF_OUT) --config $(VIEW_CONFIG) \
	  --def-file $(VIEW_BUILD)/final.def > $(V)/netlist.log 2>&1 || { cat $(V)/netlist.log; exit 1; }
	@cat $(V)/netlist.log
	@touch $@

