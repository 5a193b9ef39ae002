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

# One layout stage: flow/NAME.tcl, run from the project's root, leaves its log beside its database.
define layout_stage
	BUILD_DIR=$(B) $(PNR) -exit flow/$(1).tcl > $(B)/$(1).log 2>&1 || { tail -20 $(B)/$(1).log; exit 1; }
	@! grep -E '$(PNR_LOST)' $(B)/$(1).log
endef

$(B)/1_floorplan.odb: $(B)/stamps/floorplan
	CORE_SIZE="$(CORE_SIZE)" $(call layout_stage,floorplan)
	@grep '^floorplan:' $(B)/floorplan.log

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

# Our own bench runs, in four states.
$(B)/sim/%.log: $(B)/stamps/sim
	@mkdir -p $(@D)
	$(SIM) sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads 4 --cache $(B)/sim/cache \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) +test=$* > $@ 2>&1 || { tail -5 $@; exit 1; }
	@tail -1 $@ | grep -q 'BENCH PASS' || { tail -5 $@; exit 1; }

# The placed netlist against the RTL.
$(B)/equivalence/report.json: $(B)/stamps/equivalence
	tools/equivalence.sh $(B)/equivalence $(B)/3_detail_place.v $(B)/synth $(RTL_FILES)
