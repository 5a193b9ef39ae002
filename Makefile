TOP := dmr_top
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
B := build/$(TOP)

# The core's width and height in um, fixed at RTL freeze. Left empty, the floorplan sizes the core from
# the synthesized area.
CORE_SIZE :=

design = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')
RTL_FILES := $(call design,["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
TESTS := $(patsubst +test=%,%,$(call design,["bench"]["plusargs"]))
SIM_MODELS := tb/cells/sg13g2_slgcp_1.v tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv
SDC := constraints/common.sdc constraints/async_inputs.sdc constraints/synth.sdc constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc constraints/flow.sdc
SIGNOFF := signoff run signoff/$(TOP).toml -j 8

.DELETE_ON_ERROR:
.PHONY: all rtl-lint sim synth floorplan place picture check early equivalence signoff clean FORCE
all: place

include tools/tools.mk

# CONTENT STAMPS
# A stamp changes only when the content of its inputs changes, so that a fresh checkout, or an earlier
# stage that gives the same result again, rebuilds nothing behind it.
$(B)/stamps/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_floorplan = $(CORE_SIZE)
$(B)/stamps/synth: $(RTL_FILES) tools/synth.tcl $(SDC)
$(B)/stamps/floorplan: $(B)/synth/synth.v flow/setup.tcl flow/floorplan.tcl $(SDC)
$(B)/stamps/scan_swap: $(B)/1_floorplan.odb flow/setup.tcl flow/scan_swap.tcl
$(B)/stamps/pdn: $(B)/2_scan_swap.odb flow/setup.tcl flow/pdn.tcl
$(B)/stamps/place: $(B)/2_pdn.odb flow/setup.tcl flow/place.tcl
$(B)/stamps/scan_stitch: $(B)/3_global_place.odb flow/setup.tcl flow/scan_stitch.tcl
$(B)/stamps/detail_place: $(B)/3_scan_stitch.odb flow/setup.tcl flow/detail_place.tcl
$(B)/stamps/report_place: $(B)/3_detail_place.odb flow/setup.tcl flow/report_place.tcl
$(B)/stamps/equivalence: $(B)/3_detail_place.odb $(RTL_FILES) tools/equivalence.sh
$(B)/stamps/sim: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)

# STEPS
# The cell and macro models come from the testbench, whose warnings are not the RTL's.
rtl-lint:
	@mkdir -p $(B)
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) $(RTL_FILES) tb/sram_preload_pkg.sv $(SIM_MODELS) \
	  > $(B)/lint.log 2>&1 \
	  || { cat $(B)/lint.log; exit 1; }
	@! grep -A4 -E '^%(Warning|Error)[^:]*: rtl/' $(B)/lint.log

sim: $(foreach test,$(TESTS),$(B)/sim/$(test).log)

synth: $(B)/synth/synth.v

floorplan: $(B)/2_pdn.odb

place: $(B)/3_detail_place.rpt

picture: $(B)/3_detail_place.png

$(B)/3_detail_place.png: $(B)/3_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/3_detail_place.def PICTURE_PNG=$@ \
	  openroad -gui -no_init flow/picture.tcl > $(B)/picture.log 2>&1

check:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/$(TOP).check

early: $(B)/3_detail_place.rpt
	$(SIGNOFF) --early $(B)/3_detail_place.def --out build/signoff/$(TOP).early

equivalence: $(B)/equivalence/report.json

signoff: $(B)/final.def $(B)/final.gds
	$(SIGNOFF)

clean:
	rm -rf $(B) build/signoff
