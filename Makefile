TOP := dmr_top
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
B := build/$(TOP)
E := build/$(TOP)_eco
S := build/$(TOP)_spare
Q := build/$(TOP)_seen

# The core's width and height in um, fixed at RTL freeze. Left empty, the floorplan sizes the core from
# the synthesized area.
CORE_SIZE := 2269.44 1409.94
FLOORPLAN ?= floorplan
# The layout that the spare clusters are added to: release 1.2's, or the square derivative's own.
SPARE_BASE ?= $(E)

design = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')
RTL_FILES := $(call design,["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
TESTS := $(patsubst +test=%,%,$(call design,["bench"]["plusargs"]))
UNITS := $(patsubst tests/units/%_tb.sv,%,$(wildcard tests/units/*_tb.sv))
SIM_MODELS := tb/cells/sg13g2_slgcp_1.v tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv

# Release 1.2 adds the quality mute as an ECO on the routed database of release 1.1. Its RTL and bench
# changes are a patch, which make applies to a copy of rtl/, tb/ and tests/ in $(E)/src, whose
# design.json names the copy's files.
ECO_PATCH := eco/quality_mute.patch
ECO_SRC := $(E)/src
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_UNIT_NAMES := $(UNITS) ctrl_regs
ECO_UNITS := $(foreach unit,$(ECO_UNIT_NAMES),$(ECO_SRC)/tests/units/$(unit)_tb.sv)
# Release 1.4 adds STATUS.QUALITY_SEEN in metal only, on the spare cells of release 1.3. Its RTL and bench
# changes are a second patch, applied after the first to a copy in $(Q)/src.
SEEN_PATCH := eco/quality_seen.patch
SEEN_SRC := $(Q)/src
SEEN_RTL := $(addprefix $(SEEN_SRC)/,$(RTL_FILES))
SEEN_BENCH := $(addprefix $(SEEN_SRC)/,$(BENCH_FILES))
SEEN_UNITS := $(foreach unit,$(ECO_UNIT_NAMES),$(SEEN_SRC)/tests/units/$(unit)_tb.sv)
SDC := constraints/common.sdc constraints/async_inputs.sdc constraints/synth.sdc constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc constraints/flow.sdc
SIGNOFF := signoff run signoff/$(TOP).toml -j 8
# Python with the KLayout module, for the mask list and the fix's picture.
PYTHON_EXE ?= python3

.DELETE_ON_ERROR:
.PHONY: all rtl-lint gating-proof store-equivalence sim units synth floorplan place picture check early floorplan-check equivalence cts route final views eco-views spare-views views-check signoff clean FORCE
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

$(E)/stamps/%: FORCE
	$(stamp)

$(S)/stamps/%: FORCE
	$(stamp)

$(Q)/stamps/%: FORCE
	$(stamp)

STAMP_floorplan = $(CORE_SIZE)
STAMP_cts = $(CTS_OPTIONS)$(if $(ACLK_LEAD), aclk lead $(ACLK_LEAD))
STAMP_metal_route = $(METAL_ROUTE_OPTIONS)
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
$(E)/stamps/synth: $(ECO_RTL) tools/synth.tcl $(SDC)
$(E)/stamps/eco_start: $(B)/6_final.odb flow/setup.tcl eco/start.tcl
$(E)/stamps/eco_edit: $(E)/0_eco_start.odb $(E)/eco_edits.tcl flow/setup.tcl eco/place.tcl $(SDC)
$(E)/stamps/eco_route: $(E)/1_eco_edit.odb flow/setup.tcl eco/route.tcl
$(E)/stamps/eco_finish: $(E)/5_route.odb flow/setup.tcl flow/finish.tcl
$(E)/stamps/eco_report: $(E)/6_final.odb flow/setup.tcl flow/report_place.tcl
$(E)/stamps/eco_views: $(E)/6_final.odb flow/setup.tcl flow/views.tcl $(SDC)
$(E)/stamps/gds: $(E)/final.def flow/gds.py
$(S)/stamps/spare: $(SPARE_BASE)/6_final.odb flow/setup.tcl eco/spare.tcl
$(S)/stamps/spare_route: $(S)/1_eco_edit.odb flow/setup.tcl eco/route.tcl
$(S)/stamps/spare_finish: $(S)/5_route.odb flow/setup.tcl flow/finish.tcl
$(S)/stamps/spare_report: $(S)/6_final.odb flow/setup.tcl flow/report_place.tcl eco/spare_report.tcl
$(S)/stamps/spare_views: $(S)/6_final.odb flow/setup.tcl flow/views.tcl $(SDC)
$(S)/stamps/spare_list: $(S)/6_final.odb flow/setup.tcl eco/spare_list.tcl
$(S)/stamps/gds: $(S)/final.def flow/gds.py
$(Q)/stamps/synth: $(SEEN_RTL) tools/synth.tcl $(SDC)
$(Q)/stamps/metal: $(S)/6_final.odb flow/setup.tcl eco/metal.tcl eco/seen_edits.tcl $(Q)/seen_nets.log
$(Q)/stamps/metal_route: $(Q)/1_eco_edit.odb flow/setup.tcl eco/metal_route.tcl
$(Q)/stamps/metal_report: $(Q)/6_final.odb flow/setup.tcl flow/report_place.tcl eco/spare_report.tcl
$(Q)/stamps/metal_views: $(Q)/6_final.odb flow/setup.tcl flow/views.tcl $(SDC)
$(Q)/stamps/metal_list: $(Q)/6_final.odb flow/setup.tcl eco/spare_list.tcl
$(Q)/stamps/gds: $(Q)/final.def flow/gds.py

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

# The store sides against the design of release 1.0, with each store clock tied to its unit clock. It needs
# that commit in the clone's history. Both sides take the package from this design, because its field sync
# sequences were corrected after release 1.0.
STORE_REFERENCE ?= d5f6b11
store-equivalence:
	python3 scripts/store_equivalence.py --reference $(STORE_REFERENCE) --work $(B)/store_equivalence \
	  --shared rtl/dmr_pkg.sv $(RTL_FILES)

sim: $(foreach test,$(TESTS),$(B)/sim/$(test).log)

units: $(foreach unit,$(UNITS),$(B)/units/$(unit).log)

synth: $(B)/synth/synth.v

floorplan: $(B)/2_pdn.odb

place: $(B)/3_detail_place.rpt

cts: $(B)/4_cts.odb

route: $(B)/5_route.odb

final: $(B)/final.def $(B)/final.gds $(B)/6_final.rpt

# Hand-off views beside the GDS and DEF: abstract, timing model of each corner, netlist, parasitics and
# constraints.
VIEW_CORNERS := slow typ fast

views: $(B)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(TOP)_$(corner).lib)

eco-views: $(E)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(E)/views/$(TOP)_$(corner).lib)

spare-views: $(S)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(S)/views/$(TOP)_$(corner).lib) $(S)/views/$(TOP)_spares.txt

picture: $(B)/3_detail_place.png

$(B)/3_detail_place.png: $(B)/3_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/3_detail_place.def PICTURE_PNG=$@ \
	  openroad -gui -no_init flow/picture.tcl > $(B)/picture.log 2>&1

# The routed layout of the current release, small, for the documents, the cells of release 1.2's ECO in
# their region of it, and the spare cells of release 1.3 over the whole core.
doc/layout.png: $(Q)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(Q)/final.def PICTURE_PNG=$(Q)/layout.png PICTURE_WIDTH=640 \
	  openroad -gui -no_init flow/picture.tcl > $(Q)/layout_picture.log 2>&1
	cp $(Q)/layout.png $@

runs/eco-1.png: $(E)/final.def $(E)/1_eco_edit.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(E)/final.def PICTURE_ADDED=$(E)/eco_added.txt PICTURE_PNG=$(E)/eco.png \
	  openroad -gui -no_init eco/picture.tcl > $(E)/eco_picture.log 2>&1
	cp $(E)/eco.png $@

# Release 1.4's picture draws the nets whose wiring differs from release 1.3, by layer, over the cells
# around them, with the used spares and the moved pins marked.
runs/metal-fix.png: $(S)/final.def $(Q)/final.def eco/seen_edits.tcl eco/picture_wires.py
	$(PYTHON_EXE) eco/picture_wires.py --before $(S)/final.def --after $(Q)/final.def --edits eco/seen_edits.tcl \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(SRAMS)/lef/$(MEMORY).lef \
	  --net u_ctrl_regs.quality_mute --png $(Q)/metal.png > $(Q)/metal_picture.log 2>&1 || { cat $(Q)/metal_picture.log; exit 1; }
	@tail -1 $(Q)/metal_picture.log
	cp $(Q)/metal.png $@

runs/spare-cells.png: $(S)/final.def $(S)/views/$(TOP)_spares.txt eco/picture.tcl
	awk '!/^#/ { print $$1 }' $(S)/views/$(TOP)_spares.txt > $(S)/spare_names.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(S)/final.def PICTURE_ADDED=$(S)/spare_names.txt PICTURE_PNG=$(S)/spare.png \
	  openroad -gui -no_init eco/picture.tcl > $(S)/spare_picture.log 2>&1
	cp $(S)/spare.png $@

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

# ECO
# The patch applies to a fresh copy whenever it or the design changes. The edits come from the patched
# copy's synthesis and the start database, and the stages run in $(E) as the rules in tools/ give them.
.PHONY: eco-src eco-lint eco-check eco-units eco-frozen eco-paths eco
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json $(ECO_RTL) $(ECO_BENCH) $(ECO_UNITS) &: $(ECO_PATCH) eco/prepare.py design.json $(RTL_FILES) \
  $(BENCH_FILES) $(SIM_MODELS) $(wildcard tests/units/*_tb.sv)
	python3 eco/prepare.py --patch $(ECO_PATCH) --out $(ECO_SRC)

$(E)/eco_edits.tcl: $(E)/0_eco_start.v $(E)/0_eco_start.def $(E)/synth/synth.v eco/cones.py eco/endpoints.txt \
  scripts/netlist.py
	python3 eco/cones.py --start $(E)/0_eco_start.v --start-def $(E)/0_eco_start.def --synth $(E)/synth/synth.v \
	  --endpoints eco/endpoints.txt --edits $@ --report $(E)/eco_report.txt

eco: $(E)/final.def $(E)/final.gds $(E)/6_final.rpt runs/eco-1.png

# The exceptions of the ECO configuration's [frozen] table follow the edits, and are committed.
eco-frozen: $(E)/eco_edits.tcl
	python3 eco/frozen_except.py --edits $< --config signoff/$(TOP)_eco.toml

$(E)/final.gds: $(E)/stamps/gds
	$(call merge_gds,$(E))

# The worst paths through the ECO's cells, at the slow and fast corners, from the hand-off views and the
# parasitics of the ECO's sign-off run.
ECO_SIGNOFF_SPEF = build/signoff/$(TOP)_eco/parasitics/$(1).spef

eco-paths: $(E)/paths_slow.rpt $(E)/paths_fast.rpt

$(E)/paths_slow.rpt: $(E)/views/$(TOP).v $(call ECO_SIGNOFF_SPEF,slow_1p08V_125C) eco/paths.tcl
	PATHS_CORNER=slow PATHS_SPEF=$(call ECO_SIGNOFF_SPEF,slow_1p08V_125C) PATHS_BUILD=$(E) PATHS_REPORT=$@ \
	  sta -no_init -exit eco/paths.tcl > $(E)/paths_slow.log 2>&1 || { tail -5 $(E)/paths_slow.log; exit 1; }

$(E)/paths_fast.rpt: $(E)/views/$(TOP).v $(call ECO_SIGNOFF_SPEF,fast_1p32V_m40C) eco/paths.tcl
	PATHS_CORNER=fast PATHS_SPEF=$(call ECO_SIGNOFF_SPEF,fast_1p32V_m40C) PATHS_BUILD=$(E) PATHS_REPORT=$@ \
	  sta -no_init -exit eco/paths.tcl > $(E)/paths_fast.log 2>&1 || { tail -5 $(E)/paths_fast.log; exit 1; }

# The patched RTL's lint, and the ECO configuration's design and bench checks on the copy.
eco-lint: $(ECO_SRC)/design.json
	@mkdir -p $(E)
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module $(TOP) $(ECO_RTL) \
	  tb/sram_preload_pkg.sv $(SIM_MODELS) \
	  > $(E)/lint.log 2>&1 \
	  || { cat $(E)/lint.log; exit 1; }
	@! grep -A4 -E '^%(Warning|Error)[^:]*: $(ECO_SRC)/rtl/' $(E)/lint.log

eco-check: $(ECO_SRC)/design.json
	signoff run signoff/$(TOP)_eco.toml -j 8 --only lock,design,bench --out build/signoff/$(TOP)_eco.check

# METAL-ONLY FIX
# Release 1.4: the patched copy, with both patches, in $(Q)/src.
.PHONY: seen-src seen-lint seen-check
seen-src: $(SEEN_SRC)/design.json

# The RTL with both patches passes lint, and the release 1.4 configuration's design and bench checks
# run on the copy.
seen-lint: $(SEEN_SRC)/design.json
	@mkdir -p $(Q)
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module $(TOP) $(SEEN_RTL) \
	  tb/sram_preload_pkg.sv $(SIM_MODELS) \
	  > $(Q)/lint.log 2>&1 \
	  || { cat $(Q)/lint.log; exit 1; }
	@! grep -A4 -E '^%(Warning|Error)[^:]*: $(SEEN_SRC)/rtl/' $(Q)/lint.log

seen-check: $(SEEN_SRC)/design.json
	signoff run signoff/$(TOP)_seen.toml -j 8 --only lock,design,bench --out build/signoff/$(TOP)_seen.check

$(SEEN_SRC)/design.json $(SEEN_RTL) $(SEEN_BENCH) $(SEEN_UNITS) &: $(ECO_PATCH) $(SEEN_PATCH) eco/prepare.py design.json \
  $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) $(wildcard tests/units/*_tb.sv)
	python3 eco/prepare.py --patch $(ECO_PATCH) --patch $(SEEN_PATCH) --out $(SEEN_SRC)

.PHONY: seen seen-views
# The functions that the fix assumes of the nets it joins, on the netlist of release 1.3, ahead of the
# edits.
$(Q)/seen_nets.log: $(S)/final.def eco/seen_nets.py scripts/netlist.py scripts/liberty_models.py
	@mkdir -p $(@D)
	python3 eco/seen_nets.py --netlist $(S)/final.v --liberty $(CHECK_LIBERTY) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@

seen: $(Q)/final.def $(Q)/final.gds $(Q)/6_final.rpt $(Q)/views/$(TOP)_spares.txt doc/layout.png runs/metal-fix.png

seen-views: $(Q)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(Q)/views/$(TOP)_$(corner).lib) $(Q)/views/$(TOP)_spares.txt \
  $(Q)/views/$(TOP)_masks.txt

# The masks that release 1.4 changes: every layer of either GDS compared with release 1.3's by XOR. The list
# fails if a base layer, TopVia1 or a layer above it, or a placed cell differs.
$(Q)/views/$(TOP)_masks.txt: $(S)/final.gds $(Q)/final.gds eco/mask_list.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/mask_list.py --start $(S)/final.gds --final $(Q)/final.gds --output $@ > $(Q)/mask_list.log 2>&1 \
	  || { cat $(Q)/mask_list.log; exit 1; }
	@tail -1 $@

# The mask list must fail on a copy of release 1.4's GDS with one filler cell moved by a site, and on a
# missing GDS.
.PHONY: masks-fault
masks-fault: $(S)/final.gds $(Q)/final.gds
	$(PYTHON_EXE) tests/faults/mask_list_fill_moved.py $(Q)/final.gds $(Q)/fill_moved.gds > $(Q)/masks_fault.log 2>&1
	! $(PYTHON_EXE) eco/mask_list.py --start $(S)/final.gds --final $(Q)/fill_moved.gds \
	  --output $(Q)/fill_moved_masks.txt >> $(Q)/masks_fault.log 2>&1
	! $(PYTHON_EXE) eco/mask_list.py --start $(S)/final.gds --final $(Q)/no_such.gds \
	  --output $(Q)/missing_masks.txt >> $(Q)/masks_fault.log 2>&1
	@grep -E '^(moving|FAIL|mask list)' $(Q)/masks_fault.log

$(Q)/final.gds: $(Q)/stamps/gds
	$(call merge_gds,$(Q))

# SQUARE DERIVATIVE S1
# Release 1.4's RTL, with both patches, in a square outline of the same area. A make of its own runs the
# stages of release 1.1 in $(R)/base, with the derivative's floorplan stage and core, and then the spare
# stages of release 1.3 on that layout in $(R).
R := build/$(TOP)_square
SQUARE_CORE := 1790.88 1787.94
# Extraction put aclk's registers 0.141 ns after clk's in trial T15 and run F30, where the tree stage's
# estimate had them 0.034 ns after, and its slowest port register over the 2.9 ns limit. The tree stage
# aims aclk that much earlier.
SQUARE_ACLK_LEAD := 0.15
SQUARE_MAKE = $(MAKE) B=$(R)/base S=$(R) SPARE_BASE=$(R)/base CORE_SIZE="$(SQUARE_CORE)" FLOORPLAN=floorplan_square \
  RTL_FILES="$(SEEN_RTL)" ACLK_LEAD=$(SQUARE_ACLK_LEAD)

.PHONY: square square-place square-views square-floorplan-check square-early square-equivalence square-picture
square-place: $(SEEN_SRC)/design.json
	$(SQUARE_MAKE) $(R)/base/3_detail_place.rpt

square: $(SEEN_SRC)/design.json
	$(SQUARE_MAKE) $(R)/final.def $(R)/final.gds $(R)/6_final.rpt $(R)/views/$(TOP)_spares.txt

square-views: square
	$(SQUARE_MAKE) spare-views

square-floorplan-check: square-place
	python3 scripts/check_floorplan.py --plan square $(R)/base/3_detail_place.def

square-early: square-place
	signoff run signoff/$(TOP)_square.toml -j 8 --early $(R)/base/3_detail_place.def --out build/signoff/$(TOP)_square.early

square-equivalence: square-place
	$(SQUARE_MAKE) equivalence

square-picture: square
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R)/final.def PICTURE_PNG=$(R)/layout.png PICTURE_WIDTH=640 \
	  openroad -gui -no_init flow/picture.tcl > $(R)/layout_picture.log 2>&1
	cp $(R)/layout.png runs/square.png

# SPARE CELLS
# Release 1.3: spare clusters on the routed database of release 1.2, in $(S) as the rules in tools/ give
# the stages, with a hand-off list of the spares beside the other views.
.PHONY: spare
spare: $(S)/final.def $(S)/final.gds $(S)/6_final.rpt $(S)/views/$(TOP)_spares.txt runs/spare-cells.png

$(S)/final.gds: $(S)/stamps/gds
	$(call merge_gds,$(S))

check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).check

early: $(B)/3_detail_place.rpt
	$(SIGNOFF) --early $(B)/3_detail_place.def --out build/signoff/$(TOP).early

# The floorplan, pin and scan targets on the placed DEF, with the kit paths that make exports.
floorplan-check: $(B)/3_detail_place.rpt
	python3 scripts/check_floorplan.py $(B)/3_detail_place.def

equivalence: $(B)/equivalence/report.json

# The sign-off command runs first and whole, then our own checks and those of the hand-off views on the
# routed design with its extracted parasitics, also when its verdict is not PASS. Its printout stays
# beside its folder, and the summary judges both. A failed check would leave the .pass file and report of
# an earlier run in place, so those are removed first. SIGNOFF_OUT and SIGNOFF_ONLY serve short trials,
# which end in a PARTIAL verdict and so fail too. The default is release 1.4, the metal-only fix with its
# own configuration and the design and bench with both patches, and also runs the testbench of release
# 1.1, as locked, on its netlist; RELEASE=1.3, 1.2 and 1.1 sign off those releases alone, and RELEASE=S1 the
# square derivative.
RELEASE ?= 1.4
SIGNOFF_BUILD = $(SIGNOFF_LAYOUT)/final.def $(SIGNOFF_LAYOUT)/final.gds $(SIGNOFF_LAYOUT)/views/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_LAYOUT)/views/$(TOP)_$(corner).lib)
ifeq ($(RELEASE),1.1)
SIGNOFF_NAME := $(TOP)
SIGNOFF_LAYOUT := $(B)
SIGNOFF_STAGE := final
SIGNOFF_SOURCES :=
SIGNOFF_OVERRIDES :=
SIGNOFF_LOCKED :=
else ifeq ($(RELEASE),1.2)
SIGNOFF_NAME := $(TOP)_eco
SIGNOFF_LAYOUT := $(E)
SIGNOFF_STAGE := eco_final
SIGNOFF_SOURCES := $(ECO_SRC)/design.json
SIGNOFF_OVERRIDES := CHECK_RTL="$(ECO_RTL)" CHECK_BENCH="$(ECO_BENCH)"
SIGNOFF_LOCKED := $(foreach test,$(TESTS),locked_$(test)=build/checks/$(SIGNOFF_STAGE)/$(test).locked)
else ifeq ($(RELEASE),1.3)
SIGNOFF_NAME := $(TOP)_spare
SIGNOFF_LAYOUT := $(S)
SIGNOFF_STAGE := spare_final
SIGNOFF_SOURCES := $(ECO_SRC)/design.json $(S)/views/$(TOP)_spares.txt
SIGNOFF_OVERRIDES := CHECK_RTL="$(ECO_RTL)" CHECK_BENCH="$(ECO_BENCH)"
SIGNOFF_LOCKED := $(foreach test,$(TESTS),locked_$(test)=build/checks/$(SIGNOFF_STAGE)/$(test).locked)
else ifeq ($(RELEASE),S1)
SIGNOFF_NAME := $(TOP)_square
SIGNOFF_LAYOUT := $(R)
SIGNOFF_STAGE := square_final
SIGNOFF_BUILD := square-views
SIGNOFF_SOURCES := $(SEEN_SRC)/design.json
SIGNOFF_OVERRIDES := CHECK_RTL="$(SEEN_RTL)" CHECK_BENCH="$(SEEN_BENCH)" CHECK_PLAN=square
SIGNOFF_LOCKED := $(foreach test,$(TESTS),locked_$(test)=build/checks/$(SIGNOFF_STAGE)/$(test).locked)
else
SIGNOFF_NAME := $(TOP)_seen
SIGNOFF_LAYOUT := $(Q)
SIGNOFF_STAGE := metal_final
SIGNOFF_SOURCES := $(SEEN_SRC)/design.json $(Q)/synth/synth.v $(Q)/views/$(TOP)_spares.txt $(Q)/views/$(TOP)_masks.txt
SIGNOFF_OVERRIDES := CHECK_RTL="$(SEEN_RTL)" CHECK_BENCH="$(SEEN_BENCH)"
SIGNOFF_LOCKED := $(foreach test,$(TESTS),locked_$(test)=build/checks/$(SIGNOFF_STAGE)/$(test).locked)
SIGNOFF_MASKS := masks
endif
SIGNOFF_MASKS ?=
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_ONLY ?=
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef
SIGNOFF_VIEWS := build/checks/$(SIGNOFF_STAGE)_views
SIGNOFF_CHECKS = $(foreach check,scan_shift xprop bist_mbist bist_mbist_fail gating_share power clock_skew_slow \
  clock_skew_fast outline,$(check)=build/checks/$(SIGNOFF_STAGE)/$(check)) \
  $(foreach check,lef $(foreach corner,$(VIEW_CORNERS),timing_model_$(corner)) netlist,views_$(check)=$(SIGNOFF_VIEWS)/$(check)) \
  $(SIGNOFF_LOCKED) $(if $(SIGNOFF_MASKS),masks=$(SIGNOFF_VIEWS)/masks)

signoff: $(SIGNOFF_BUILD) $(SIGNOFF_SOURCES)
	@mkdir -p $(dir $(SIGNOFF_OUT))
	-signoff run signoff/$(SIGNOFF_NAME).toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ONLY) 2>&1 | tee $(SIGNOFF_OUT).log
	rm -f $(foreach folder,build/checks/$(SIGNOFF_STAGE) $(SIGNOFF_VIEWS),$(folder)/*.pass $(folder)/*.rpt $(folder)/*.log)
	-$(MAKE) -k own-checks views-check $(if $(SIGNOFF_LOCKED),locked-bench) $(if $(SIGNOFF_MASKS),masks-check) CHECK_STAGE=$(SIGNOFF_STAGE) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  CHECK_NETLIST=$(SIGNOFF_LAYOUT)/final.v CHECK_DEF=$(SIGNOFF_LAYOUT)/final.def \
	  VIEW_BUILD=$(SIGNOFF_LAYOUT) VIEW_CONFIG=signoff/$(SIGNOFF_NAME).toml V=$(SIGNOFF_VIEWS) $(SIGNOFF_OVERRIDES) \
	  CHECK_SPEF=$(call SIGNOFF_SPEF,typ_1p20V_25C) \
	  CHECK_SPEF_SLOW=$(call SIGNOFF_SPEF,slow_1p08V_125C) CHECK_SPEF_FAST=$(call SIGNOFF_SPEF,fast_1p32V_m40C)
	python3 scripts/signoff_summary.py --log $(SIGNOFF_OUT).log \
	  $(if $(SIGNOFF_MASKS),--include "changed masks=$(SIGNOFF_VIEWS)/masks.rpt") $(SIGNOFF_CHECKS) > $(SIGNOFF_LAYOUT)/signoff_summary.txt; \
	  status=$$?; cat $(SIGNOFF_LAYOUT)/signoff_summary.txt; exit $$status

clean:
	rm -rf $(B) build/signoff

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
	python3 scripts/check_floorplan.py --plan $(CHECK_PLAN) $(if $(filter final 6_final eco_final spare_final metal_final square_final,$(CHECK_STAGE)),--routed) $(C)/layout.def \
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

# The mask list of release 1.4, again from the two layouts, as a check with its own report.
.PHONY: masks-check
masks-check: $(V)/masks.pass

$(V)/masks.pass: $(S)/final.gds $(Q)/final.gds eco/mask_list.py
	@mkdir -p $(V)
	$(PYTHON_EXE) eco/mask_list.py --start $(S)/final.gds --final $(Q)/final.gds --output $(V)/masks.rpt \
	  > $(V)/masks.log 2>&1 || { cat $(V)/masks.log; exit 1; }
	@tail -1 $(V)/masks.rpt
	@touch $@

$(V)/netlist.pass: $(VB).v $(VB).spef $(SIGNOFF_OUT)/layout/final.v scripts/check_netlist_views.py
	@mkdir -p $(V)
	python3 scripts/check_netlist_views.py $(VB).v $(VB).spef --signoff $(SIGNOFF_OUT) --config $(VIEW_CONFIG) \
	  --def-file $(VIEW_BUILD)/final.def > $(V)/netlist.log 2>&1 || { cat $(V)/netlist.log; exit 1; }
	@cat $(V)/netlist.log
	@touch $@
