# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Warnings that mean a constraint was lost: an SDC line that synthesis could not run, or a name that
# matched nothing in layout.
SYNTH_LOST := SDC-00[26]
PNR_LOST := \[WARNING STA-[0-9]+\].*(not found|does nothing)

$(B)/synth/synth.v: $(B)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(B)/synth $(TOP) $(RTL_FILES) > $(B)/synth/synth.log 2>&1 || { tail -20 $(B)/synth/synth.log; exit 1; }
	@! grep -E '$(SYNTH_LOST)' $(B)/synth/synth.log
	@grep -E 'FLOW-040' $(B)/synth/synth.log

# The tree builder's own options: it bounds the skew, and builds a latency set on a clock pin (the SRAMs'
# early clocks) as skew.
export CTS_OPTIONS := -max_skew 0.15 -latency_as_skew

# One layout stage: flow/NAME.tcl, run from the project's root, leaves its log beside its database.
define layout_stage
	BUILD_DIR=$(B) $(PNR) -exit flow/$(1).tcl > $(B)/$(1).log 2>&1 || { tail -20 $(B)/$(1).log; exit 1; }
	@! grep -E '$(PNR_LOST)' $(B)/$(1).log
endef

$(B)/1_floorplan.odb: $(B)/stamps/floorplan
	CORE_SIZE="$(CORE_SIZE)" $(call layout_stage,$(FLOORPLAN))
	@grep '^floorplan:' $(B)/$(FLOORPLAN).log

$(B)/2_scan_swap.odb: $(B)/stamps/scan_swap
	$(call layout_stage,scan_swap)

$(B)/2_pdn.odb: $(B)/stamps/pdn
	$(call layout_stage,pdn)

$(B)/3_global_place.odb: $(B)/stamps/place
	$(call layout_stage,place)

$(B)/3_scan_stitch.odb: $(B)/stamps/scan_stitch
	$(call layout_stage,scan_stitch)

$(B)/3_detail_place.odb: $(B)/stamps/detail_place
	$(call layout_stage,detail_place)

$(B)/3_detail_place.rpt: $(B)/stamps/report_place
	$(call layout_stage,report_place)

$(B)/4_cts.odb: $(B)/stamps/cts
	$(call layout_stage,cts)
	@grep '^cts:' $(B)/cts.log

$(B)/5_route.odb: $(B)/stamps/route
	$(call layout_stage,route)
	@grep '^route:' $(B)/route.log

$(B)/final.def $(B)/6_final.odb &: $(B)/stamps/finish
	$(call layout_stage,finish)

$(B)/6_final.rpt: $(B)/stamps/report_final
	REPORT_STAGE=6_final BUILD_DIR=$(B) $(PNR) -exit flow/report_place.tcl > $(B)/report_final.log 2>&1 \
	  || { tail -20 $(B)/report_final.log; exit 1; }
	@! grep -E '$(PNR_LOST)' $(B)/report_final.log

# Hand-off views: abstract, netlist, constraints and parasitics in one session, then the timing model of
# each corner in a session of its own.
VIEWS_ROUTED := $(addprefix $(B)/views/$(TOP),.lef .v .sdc .spef)

$(VIEWS_ROUTED) &: $(B)/stamps/views
	$(call layout_stage,views)

$(B)/views/$(TOP)_%.lib: $(VIEWS_ROUTED) flow/timing_model.tcl
	VIEW_CORNER=$* BUILD_DIR=$(B) $(PNR) -exit flow/timing_model.tcl > $(B)/timing_model_$*.log 2>&1 \
	  || { tail -20 $(B)/timing_model_$*.log; exit 1; }
	@! grep -E '$(PNR_LOST)' $(B)/timing_model_$*.log

# Our own bench runs, in four states. Registers start at 0: the reset synchronizers assert the domain
# resets only after a few edges, and the RTL's assertions fail on the unknown values before that. The
# unknown start is checked on the netlist (make xprop).
$(B)/sim/%.log: $(B)/stamps/sim
	@mkdir -p $(@D)
	$(SIM) sim --x-initial 0 --top $(BENCH_TOP) --timescale 1ns/1ps --threads 4 --cache $(B)/sim/cache \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) +test=$* > $@ 2>&1 || { tail -5 $@; exit 1; }
	@tail -1 $@ | grep -q 'BENCH PASS' || { tail -5 $@; exit 1; }

# Unit benches, one build each, in Verilator.
UNIT_SIM := verilator

$(B)/units/%.log: tests/units/%_tb.sv $(RTL_FILES) $(SIM_MODELS) $(UNIT_PACKAGES)
	@mkdir -p $(B)/units
	$(UNIT_SIM) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $*_tb \
	  --Mdir $(B)/units/$* -o $*_tb $(RTL_FILES) $(UNIT_PACKAGES) $(SIM_MODELS) $< > $(B)/units/$*.build.log 2>&1 \
	  || { tail -20 $(B)/units/$*.build.log; exit 1; }
	$(B)/units/$*/$*_tb +verilator+quiet > $@ 2>&1 || { tail -5 $@; exit 1; }
	@grep -q '^BENCH PASS' $@ && ! grep -q '^BENCH FAIL' $@ || { tail -5 $@; exit 1; }

# The placed netlist against the RTL.
$(B)/equivalence/report.json: $(B)/stamps/equivalence
	tools/equivalence.sh $(B)/equivalence $(B)/3_detail_place.v $(B)/synth $(RTL_FILES)

# OWN CHECKS ON THE NETLIST
# Four-state runs from an unknown start, with the Liberty cell models, in the Makefile's check folder
# build/checks/STAGE.
.SECONDEXPANSION:
CHECK_SIM = $(SIM) sim --timescale 1ns/1ps --threads 4 --cache $(C)/cache
NETLIST_BENCH = $(CHECK_PACKAGES) $(CHECK_BENCH) $(MACRO_MODEL) $(C)/cells.v $(C)/netlist.v

build/checks/%/scan_shift.pass: build/checks/%/cells.v build/checks/%/scan_chains.svh scripts/scan_shift_tb.sv
	$(CHECK_SIM) --top scan_shift_tb -I$(C) tb/sram_preload_pkg.sv $(MACRO_MODEL) $(C)/cells.v $(C)/netlist.v \
	  scripts/scan_shift_tb.sv > $(C)/scan_shift.log 2>&1 || { tail -20 $(C)/scan_shift.log; exit 1; }
	@grep -E '^chain|^SCAN' $(C)/scan_shift.log
	@grep -q '^SCAN PASS' $(C)/scan_shift.log
	@touch $@

build/checks/%/xprop.pass: build/checks/%/cells.v scripts/xprop_tb.sv
	$(CHECK_SIM) --top xprop_tb tb/sram_preload_pkg.sv $(MACRO_MODEL) $(C)/cells.v $(C)/netlist.v scripts/xprop_tb.sv \
	  > $(C)/xprop.log 2>&1 || { tail -30 $(C)/xprop.log; exit 1; }
	@tail -3 $(C)/xprop.log
	@grep -q '^XPROP PASS' $(C)/xprop.log
	@touch $@

# The bench's memory BIST runs, as the target names them (bist_TEST.pass).
define bist_run
	$(CHECK_SIM) --top $(BENCH_TOP) $(NETLIST_BENCH) +test=$(basename $(@F:bist_%=%)) > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	@grep -E '^NOTE: mbist|^FIGURE mbist' $(basename $@).log
	@tail -1 $(basename $@).log | grep -q 'BENCH PASS' || { tail -5 $(basename $@).log; exit 1; }
	@touch $@
endef

build/checks/%/bist_mbist.pass: build/checks/%/cells.v $$(CHECK_BENCH)
	$(bist_run)

build/checks/%/bist_mbist_fail.pass: build/checks/%/cells.v $$(CHECK_BENCH)
	$(bist_run)

# Workload activity over the steady window only: from the output start that the bench announces at time
# zero, taken from a short RTL run of the same test, or from cycle 1000 for a run without traffic. That
# run starts its registers at 0, because the RTL's assertions fail in the first cycles from unknown.
build/checks/%.raw: $$(C)/cells.v $$(CHECK_BENCH)
	@mkdir -p $(@D)
	$(CHECK_SIM) --x-initial 0 -timeout 1000000 --top $(BENCH_TOP) $(CHECK_RTL) $(SIM_MODELS) $(CHECK_BENCH) +test=$(*F) \
	  > $(basename $@).window.log 2>&1 || true
	@grep -q '^NOTE: run $(*F)' $(basename $@).window.log || { tail -5 $(basename $@).window.log; exit 1; }
	start=$$(sed -n 's/.*output start at cycle \([0-9]*\).*/\1/p' $(basename $@).window.log); \
	from=$$(awk -v cycle=$${start:-1000} 'BEGIN { printf "%d", cycle * $(CLK_PERIOD_PS) }'); \
	echo "activity of $(*F) from $$from ps"; \
	$(CHECK_SIM) --top $(BENCH_TOP) --activity $@ --activity-scope $(BENCH_TOP).dut --activity-from $$from \
	  $(NETLIST_BENCH) +test=$(*F) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@tail -1 $(basename $@).log | grep -q 'BENCH PASS' || { tail -5 $(basename $@).log; exit 1; }

# The simulator escapes the dots, brackets and dollar signs of the netlist's flattened names, which then
# match no instance in OpenROAD, so the annotation missed every register, gate and macro. Power reads a
# copy with the names plain.
build/checks/%.saif: build/checks/%.raw
	sed 's/\\\(.\)/\1/g' $< > $@

# The locked testbench, without the quality mute's additions, on a netlist.
.PHONY: locked-bench
locked-bench: $$(foreach test,$$(TESTS),$$(C)/$$(test).locked.pass)

build/checks/%.locked.pass: $$(C)/cells.v $$(BENCH_FILES)
	$(CHECK_SIM) --top $(BENCH_TOP) $(CHECK_PACKAGES) $(BENCH_FILES) $(MACRO_MODEL) $(C)/cells.v $(C)/netlist.v \
	  +test=$(notdir $*) > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@tail -1 $(basename $@).log | grep -q 'BENCH PASS' || { tail -5 $(basename $@).log; exit 1; }
	@touch $@

# SPARE CELLS
# The spare stage on the routed database in $(B), then the routing, fill, report, view and list stages in
# $(S).
define spare_stage
	BUILD_DIR=$(S) SPARE_START=$(SPARE_BASE)/6_final.odb $(PNR) -exit $(1) > $(S)/$(2).log 2>&1 || { tail -20 $(S)/$(2).log; exit 1; }
	@! grep -E '$(PNR_LOST)' $(S)/$(2).log
endef

$(S)/1_eco_edit.odb: $(S)/stamps/spare
	$(call spare_stage,eco/spare.tcl,spare)
	@grep '^spare:' $(S)/spare.log

$(S)/5_route.odb: $(S)/stamps/spare_route
	$(call spare_stage,eco/route.tcl,spare_route)

$(S)/final.def $(S)/6_final.odb &: $(S)/stamps/spare_finish
	$(call spare_stage,flow/finish.tcl,finish)

$(S)/6_final.rpt: $(S)/stamps/spare_report
	$(call spare_stage,eco/spare_report.tcl,report_final)

SPARE_VIEWS_ROUTED := $(addprefix $(S)/views/$(TOP),.lef .v .sdc .spef)

$(SPARE_VIEWS_ROUTED) &: $(S)/stamps/spare_views
	$(call spare_stage,flow/views.tcl,views)

$(S)/views/$(TOP)_%.lib: $(SPARE_VIEWS_ROUTED) flow/timing_model.tcl tools/timing_model.tcl
	VIEW_CORNER=$* BUILD_DIR=$(S) $(PNR) -exit tools/timing_model.tcl > $(S)/timing_model_$*.log 2>&1 \
	  || { tail -20 $(S)/timing_model_$*.log; exit 1; }
	@! grep -E '$(PNR_LOST)' $(S)/timing_model_$*.log

$(S)/views/$(TOP)_spares.txt: $(S)/stamps/spare_list
	$(call spare_stage,eco/spare_list.tcl,spare_list)
	@grep '^spare list:' $(S)/spare_list.log
