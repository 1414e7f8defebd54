BUILD ?= build
PLATFORM_DIR := $(BUILD)/platform/asap7
SLICE := $(BUILD)/rxe_slice
TOP := $(BUILD)/rxe_top
# Target density of global placement. The slice's is set just above its
# starting utilization, which spreads the data path's multiplexers enough
# for its horizontal layers. The top's own cells fill about a sixth of its
# rows; at 0.65 the placer packed the write arbiter's spill from the spine
# into the mouth of the channel below row 0 and its global route
# overflowed there, and at 0.5 the cluster spreads.
DENSITY_rxe_slice ?= 0.56
DENSITY_rxe_top ?= 0.5
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: all platform synth-slice synth-top floorplan-slice place-slice detail-slice cts-slice grt-slice \
	route-slice eco-slice final-slice abstract floorplan-top place-top detail-top cts-top grt-top route-top \
	eco-top final-top abstract-top handoff power-sources images doc-images early early-slice early-top \
	check-floorplan check-floorplan-top check-floorplan-final check-placed check-macro check-clocks memory-paths \
	check-threshold check-flat check-cases check-cases-final check-flat-drop check-flat-drop-case \
	equivalence-slice flow-ci signoff \
	signoff-ci ci model clean FORCE

all: final-slice abstract final-top

# Stage databases and input records are kept between runs.
.SECONDARY:

# SOURCES
RTL_COMMON := rtl/common/rxe_pkg.sv $(filter-out rtl/common/rxe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# OWN SIMULATIONS (scan shift, four-state)
include tools/sims.mk

# A stage runs again only when the content of its inputs changes: each
# stage's .sum holds the hashes of its inputs (the prerequisites and the
# files of the second argument) and settings (the first), and is rewritten
# only when they differ from the last run.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE $(2),$^) $(2) | cut -d' ' -f1; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define write_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# PLATFORM
platform: $(PLATFORM_DIR)/.copied

$(PLATFORM_DIR)/.copied: flow/platform.tcl
	tclsh flow/platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	@touch $@

# SYNTHESIS
synth-slice: $(SLICE)/synth/netlist.v
synth-top: $(TOP)/synth/netlist.v

$(SLICE)/sources.f: FORCE
	$(call write_list,$(RTL_SLICE))

$(TOP)/sources.f: FORCE
	$(call write_list,$(RTL_TOP))

$(SLICE)/synth/inputs.sum: $(SLICE)/sources.f $(RTL_SLICE) tools/synth.tcl constraints/rxe_slice.func.sdc \
		constraints/rxe_slice.budgets.sdc $(PLATFORM_DIR)/.copied FORCE
	$(call record_inputs)

$(TOP)/synth/inputs.sum: $(TOP)/sources.f $(RTL_TOP) tools/synth.tcl constraints/rxe_top.func.sdc \
		constraints/rxe_top.budgets.sdc $(PLATFORM_DIR)/.copied FORCE
	$(call record_inputs)

$(SLICE)/synth/netlist.v: $(SLICE)/synth/inputs.sum
	$(call synthesize,rxe_slice)

# The top takes the slice as a box: its ports come from the slice's RTL, and
# its timing from the slice's views once the top is placed.
$(TOP)/synth/netlist.v: $(TOP)/synth/inputs.sum
	$(call synthesize,rxe_top,blackbox rxe_slice)

# SLICE FOR THE TOP
# The top is built on the slice's views and GDS. With SLICE_FROZEN=1 the
# top takes them as they stand and never rebuilds the slice, so the slice
# can be judged while the top is laid out.
SLICE_VIEW_FILES := $(SLICE)/views/rxe_slice.lef $(SLICE)/views/rxe_slice_SS.lib \
	$(SLICE)/views/rxe_slice_FF.lib $(SLICE)/views/rxe_slice_TT.lib
ifeq ($(SLICE_FROZEN),1)
SLICE_VIEWS :=
SLICE_GDS :=
else
SLICE_VIEWS := $(SLICE_VIEW_FILES)
SLICE_GDS := $(SLICE)/final/rxe_slice.gds
endif

# LAYOUT STAGES
# $(call stage,LEVEL) exports what every stage script reads.
stage = LEVEL=$(1) PLATFORM=$(PLATFORM_DIR) BUILD=$(BUILD) SDC=constraints/$(1).func.sdc \
	PLACE_DENSITY=$(DENSITY_$(1))
FLOW_COMMON := flow/common.tcl

floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/4_place.odb
detail-slice: $(SLICE)/5_detail.odb
cts-slice: $(SLICE)/6_cts.odb
grt-slice: $(SLICE)/7_grt.odb
route-slice: $(SLICE)/8_route.odb
eco-slice: $(SLICE)/9_eco.odb
final-slice: $(SLICE)/final/rxe_slice.gds
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/4_place.odb
detail-top: $(TOP)/5_detail.odb
cts-top: $(TOP)/6_cts.odb
grt-top: $(TOP)/7_grt.odb
route-top: $(TOP)/8_route.odb
eco-top: $(TOP)/9_eco.odb
final-top: $(TOP)/final/rxe_top.gds

$(SLICE)/2_floorplan.sum: $(SLICE)/synth/netlist.v flow/floorplan_slice.tcl $(FLOW_COMMON) \
		constraints/rxe_slice.func.sdc constraints/rxe_slice.budgets.sdc FORCE
	$(call record_inputs)

$(TOP)/2_floorplan.sum: $(TOP)/synth/netlist.v flow/floorplan_top.tcl $(FLOW_COMMON) \
		constraints/rxe_top.func.sdc constraints/rxe_top.budgets.sdc \
		$(SLICE_VIEWS) FORCE
	$(call record_inputs,,$(SLICE_VIEW_FILES))

%/2_floorplan.odb: %/2_floorplan.sum
	$(call stage,$(notdir $*)) $(call pnr_stage,$(notdir $*),2_floorplan,flow/floorplan_$(subst rxe_,,$(notdir $*)).tcl)

%/3_scan.sum: %/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

%/3_scan.odb: %/3_scan.sum
	$(call stage,$(notdir $*)) $(call pnr_stage,$(notdir $*),3_scan,flow/scan_swap.tcl)

%/4_place.sum: %/3_scan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs,$(DENSITY_$(notdir $*)))

%/4_place.odb: %/4_place.sum
	$(call stage,$(notdir $*)) $(call pnr_stage,$(notdir $*),4_place,flow/place.tcl)

%/5_detail.sum: %/4_place.odb flow/detail_place.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

%/5_detail.odb: %/5_detail.sum
	$(call stage,$(notdir $*)) $(call pnr_stage,$(notdir $*),5_detail,flow/detail_place.tcl)

# The top's tree is balanced to the slice's insertion delay, which its
# fast and slow views give.
$(SLICE)/6_cts.sum: $(SLICE)/5_detail.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

$(TOP)/6_cts.sum: $(TOP)/5_detail.odb flow/cts.tcl $(FLOW_COMMON) $(SLICE_VIEWS) FORCE
	$(call record_inputs,,$(SLICE_VIEW_FILES))

%/6_cts.odb: %/6_cts.sum
	$(call stage,$(notdir $*)) $(call pnr_stage,$(notdir $*),6_cts,flow/cts.tcl)

%/7_grt.sum: %/6_cts.odb flow/global_route.tcl flow/spine_cuts.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

%/7_grt.odb: %/7_grt.sum
	$(call stage,$(notdir $*)) $(call pnr_stage,$(notdir $*),7_grt,flow/global_route.tcl)

%/8_route.sum: %/7_grt.odb flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

%/8_route.odb: %/8_route.sum
	$(call stage,$(notdir $*)) $(call pnr_stage,$(notdir $*),8_route,flow/detail_route.tcl)

# The last hold and setup misses on extracted wires are mended by an ECO
# on the routed database.
%/9_eco.sum: %/8_route.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

%/9_eco.odb: %/9_eco.sum
	$(call stage,$(notdir $*)) $(call pnr_stage,$(notdir $*),9_eco,flow/eco.tcl)

%/9_final.sum: %/9_eco.odb flow/finish.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

$(SLICE)/final/rxe_slice.odb: $(SLICE)/9_final.sum
	$(call stage,rxe_slice) $(call pnr_stage,rxe_slice,9_final,flow/finish.tcl)

$(TOP)/final/rxe_top.odb: $(TOP)/9_final.sum
	$(call stage,rxe_top) $(call pnr_stage,rxe_top,9_final,flow/finish.tcl)

# GDS
# The cells' layouts come from the platform copy; the memories have none
# and stay black boxes, and the top takes the slice's own GDS.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

$(SLICE)/final/rxe_slice.gds: $(SLICE)/final/rxe_slice.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(SLICE)/final/rxe_slice.def \
		--lef $(CELL_LEF) --gds $(CELL_GDS) --black-box '^fakeram' --top rxe_slice --out $@

$(TOP)/final/rxe_top.gds: $(TOP)/final/rxe_top.odb $(SLICE_GDS) flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP)/final/rxe_top.def \
		--lef $(CELL_LEF) $(SLICE)/views/rxe_slice.lef --gds $(CELL_GDS) $(SLICE)/final/rxe_slice.gds \
		--top rxe_top --out $@

# SLICE VIEWS
# One corner a session, each from the routed slice with extracted wires.
# CI, which does not route, takes them from the placed slice instead
# (SLICE_VIEW_STAGE=5_detail).
SLICE_VIEW_STAGE ?= final/rxe_slice

abstract: $(SLICE)/views/rxe_slice.lef $(SLICE)/views/rxe_slice_SS.lib $(SLICE)/views/rxe_slice_TT.lib \
	$(SLICE)/views/rxe_slice_FF.lib

$(SLICE)/views.sum: $(SLICE)/$(SLICE_VIEW_STAGE).odb flow/abstract.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

$(SLICE)/views/rxe_slice_%.lib: $(SLICE)/views.sum
	$(call stage,rxe_slice) CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) \
		$(call pnr_stage,rxe_slice,10_abstract_$*,flow/abstract.tcl)

$(SLICE)/views/rxe_slice.lef: $(SLICE)/views/rxe_slice_SS.lib

abstract-top: $(TOP)/views/rxe_top.lef $(TOP)/views/rxe_top_SS.lib $(TOP)/views/rxe_top_TT.lib \
	$(TOP)/views/rxe_top_FF.lib

$(TOP)/views.sum: $(TOP)/final/rxe_top.odb flow/abstract.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

$(TOP)/views/rxe_top_%.lib: $(TOP)/views.sum
	$(call stage,rxe_top) CORNER=$* $(call pnr_stage,rxe_top,10_abstract_$*,flow/abstract.tcl)

$(TOP)/views/rxe_top.lef: $(TOP)/views/rxe_top_SS.lib

# HAND-OFF
# What chip integration takes from each level: GDS, abstract, Liberty at
# each corner, the routed netlist, its parasitics and its constraints in
# both modes as the layout resolves them. The top's folder also gets the
# north-edge pin order for the neighbouring blocks, written from the top's
# abstract, and the whole folder is checked before it is handed over.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES = $(addprefix $(BUILD)/$(1)/final/$(1),.gds .v .spef .func.sdc .shift.sdc) \
	$(addprefix $(BUILD)/$(1)/views/$(1),.lef _SS.lib _TT.lib _FF.lib)

.PHONY: handoff-views check-handoff unit-sizes

handoff: check-handoff
	@ls -l $(HANDOFF)/*

handoff-views: $(BUILD)/handoff.copied

# The folder is written whole in one step, and its stamp stays outside it.
$(BUILD)/handoff.copied: $(call HANDOFF_FILES,rxe_slice) $(call HANDOFF_FILES,rxe_top) scripts/pin_order.tcl
	@rm -rf $(HANDOFF)
	@for level in rxe_slice rxe_top; do \
		mkdir -p $(HANDOFF)/$$level && \
		cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v $(BUILD)/$$level/final/$$level.spef \
			$(BUILD)/$$level/final/$$level.func.sdc $(BUILD)/$$level/final/$$level.shift.sdc \
			$(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ || exit 1; \
	done
	@{ echo "commit $$(git rev-parse HEAD)" && git status --porcelain --untracked-files=no | sed 's/^/changed /' \
		$(if $(filter 1,$(SLICE_FROZEN)),&& echo "changed SLICE_FROZEN=1 kept the slice's views as they stood"); } \
		> $(HANDOFF)/source.txt
	tclsh scripts/pin_order.tcl write $(HANDOFF)/rxe_top/rxe_top.lef $(HANDOFF)/rxe_top/rxe_top.north_pins.txt
	@touch $@

# The views come from a tree with no uncommitted change, none of them is
# committed, the folder holds no trace of the withdrawn macro, and the top's
# abstract keeps the north pin order. Each of these checks must first fail
# on its bad input.
PIN_ORDER_CASES := lanes_swapped fill_east
clean_source = ! grep '^changed' $(1) || { echo "$(1): the views were copied from a changed tree"; exit 1; }

check-handoff: $(BUILD)/handoff.copied
	@for case in $(PIN_ORDER_CASES); do \
		! EDIT=tests/cases/pin_order_$$case.tcl tclsh scripts/pin_order.tcl check $(HANDOFF)/rxe_top/rxe_top.lef \
			> $(BUILD)/case_pin_order_$$case.log \
			|| { echo "pin_order passed the bad input $$case"; exit 1; }; \
		grep -h "pin_order: FAIL" $(BUILD)/case_pin_order_$$case.log \
			|| { echo "pin_order stopped without its verdict on $$case"; exit 1; }; \
	done
	@! sh scripts/check_uncommitted.sh tests/cases/withdrawn_handoff > $(BUILD)/case_uncommitted.log \
		|| { echo "check_uncommitted passed a folder of committed files"; exit 1; }
	@grep -h "check_uncommitted: FAIL" $(BUILD)/case_uncommitted.log \
		|| { echo "check_uncommitted stopped without its verdict on its bad input"; exit 1; }
	@! ( $(call clean_source,tests/cases/handoff_source_changed.txt) ) > /dev/null \
		|| { echo "the source record of a changed tree passed"; exit 1; }
	$(call clean_source,$(HANDOFF)/source.txt)
	sh scripts/check_uncommitted.sh $(HANDOFF)
	tclsh scripts/pin_order.tcl check $(HANDOFF)/rxe_top/rxe_top.lef
	$(KLAYOUT_PYTHON) scripts/check_withdrawn.py --every-kind $(HANDOFF)

# SIZES
# Cells and flops of each unit of both levels from their synthesized
# netlists, with the cells that synthesis merged across units counted with
# the registers they feed.
UNIT_LIBS = $(foreach vt,R L SL,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*)))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

unit-sizes: $(SLICE)/synth/units.txt $(TOP)/synth/units.txt
	@cat $^

%/synth/units.txt: %/synth/netlist.v scripts/unit_sizes.py $(PLATFORM_DIR)/.copied
	$(PYTHON) scripts/unit_sizes.py --top $(notdir $*) --netlist $< --lib $(UNIT_LIBS) --blocks rxe_slice > $@.new
	@mv $@.new $@

# The last layout stage writes these beside its database.
$(addprefix $(SLICE)/final/rxe_slice,.v .spef .func.sdc .shift.sdc): $(SLICE)/final/rxe_slice.odb
	@test -f $@

$(addprefix $(TOP)/final/rxe_top,.v .spef .func.sdc .shift.sdc): $(TOP)/final/rxe_top.odb
	@test -f $@

# Every stage writes its netlist beside its database, so a netlist that a
# check reads (such as the top's placed one, in CI) brings its stage.
$(SLICE)/%.v: $(SLICE)/%.odb
	@test -f $@

$(TOP)/%.v: $(TOP)/%.odb
	@test -f $@

# FEED POINTS
# The drop analysis of each level is fed where the top's grid lands; the
# two files are written from the top's floorplan and committed.
power-sources: $(TOP)/2_floorplan.odb flow/power_sources.tcl
	$(call stage,rxe_top) $(call pnr_stage,rxe_top,power_sources,flow/power_sources.tcl)

# PICTURES
images: $(SLICE)/5_detail.png $(TOP)/5_detail.png $(TOP)/2_floorplan.png $(SLICE)/2_floorplan.png \
	$(TOP)/7_congestion.png

$(TOP)/7_congestion.png: $(TOP)/7_grt.odb flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py $(TOP)/reports/7_congestion.rpt $(TOP)/7_grt.def $@ $(SLICE)/views/rxe_slice.lef

# The routed layouts for the documents, 900 pixels wide.
doc-images: doc/images/rxe_slice.png doc/images/rxe_top.png

# A pattern rule would replace only the first stem of its prerequisite, so
# each level has its own rule.
doc_image = LEVEL=$(1) PLATFORM=$(PLATFORM_DIR) BUILD=$(BUILD) DEF=$(BUILD)/$(1)/final/$(1).def IMAGE=$@ \
	PIXELS=900 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(BUILD)/$(1)/doc_image.log 2>&1

doc/images/rxe_slice.png: $(SLICE)/final/rxe_slice.odb flow/image.tcl
	$(call doc_image,rxe_slice)

doc/images/rxe_top.png: $(TOP)/final/rxe_top.odb flow/image.tcl
	$(call doc_image,rxe_top)

%.png: %.odb flow/image.tcl
	LEVEL=$(notdir $(*D)) PLATFORM=$(PLATFORM_DIR) BUILD=$(BUILD) DEF=$*.def IMAGE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $*.image.log 2>&1

# CHECKS
# The hand-off folder is scanned whole when it exists, and every file in it
# must be of a kind the check reads; the bad hand-off folder in tests/cases/
# must fail.
check-macro: $(PLATFORM_DIR)/.copied
	@mkdir -p $(BUILD)
	@! $(KLAYOUT_PYTHON) scripts/check_withdrawn.py --every-kind tests/cases/withdrawn_handoff \
		> $(BUILD)/case_withdrawn_handoff.log \
		|| { echo "check_withdrawn passed a hand-off folder with the withdrawn macro"; exit 1; }
	@grep -h "check_withdrawn: FAIL" $(BUILD)/case_withdrawn_handoff.log \
		|| { echo "check_withdrawn stopped without its verdict on the bad hand-off folder"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/check_withdrawn.py $(PLATFORM_DIR) \
		$(wildcard $(SLICE)/synth/netlist.v $(SLICE)/*.def $(SLICE)/*.v $(SLICE)/views/*.lef \
		$(TOP)/synth/netlist.v $(TOP)/*.def $(TOP)/*.v $(TOP)/views/*.lef \
		$(BUILD)/*/final/*.def $(BUILD)/*/final/*.v $(BUILD)/*/final/*.gds)
	$(if $(wildcard $(HANDOFF)),$(KLAYOUT_PYTHON) scripts/check_withdrawn.py --every-kind $(HANDOFF))

check-floorplan: $(SLICE)/4_place.odb
	$(call stage,rxe_slice) STAGE=4_place $(call pnr_stage,rxe_slice,check_floorplan,scripts/check_floorplan.tcl)
	@grep -h "check_floorplan:" $(SLICE)/check_floorplan.log

check-floorplan-top: $(TOP)/4_place.odb
	$(call stage,rxe_top) STAGE=4_place $(call pnr_stage,rxe_top,check_floorplan,scripts/check_floorplan.tcl)
	@grep -h "check_floorplan:" $(TOP)/check_floorplan.log

# The floorplan as routed, with starting utilization judged at the scan
# stage, before placement adds its buffers.
check-floorplan-final: $(SLICE)/final/rxe_slice.odb $(TOP)/final/rxe_top.odb $(SLICE)/3_scan.odb
	$(call stage,rxe_slice) STAGE=3_scan $(call pnr_stage,rxe_slice,check_utilization,scripts/check_floorplan.tcl)
	$(call stage,rxe_slice) STAGE=final/rxe_slice $(call pnr_stage,rxe_slice,check_floorplan_final,scripts/check_floorplan.tcl)
	$(call stage,rxe_top) STAGE=final/rxe_top $(call pnr_stage,rxe_top,check_floorplan_final,scripts/check_floorplan.tcl)
	@grep -h "check_floorplan:" $(SLICE)/check_utilization.log $(SLICE)/check_floorplan_final.log \
		$(TOP)/check_floorplan_final.log

# Clock skew and insertion delay of each level at both corners; the top's
# run also compares its arrivals with the slice's own insertion delay.
check-clocks: $(SLICE)/final/rxe_slice.odb $(TOP)/final/rxe_top.odb
	for corner in SS FF; do \
		$(call stage,rxe_slice) CORNER=$$corner $(call pnr_stage,rxe_slice,check_clocks_$$corner,scripts/check_clocks.tcl); \
	done
	for corner in SS FF; do \
		$(call stage,rxe_top) CORNER=$$corner $(call pnr_stage,rxe_top,check_clocks_$$corner,scripts/check_clocks.tcl); \
	done
	@grep -h "check_clocks:" $(SLICE)/check_clocks_*.log $(TOP)/check_clocks_*.log

check-threshold: $(SLICE)/final/rxe_slice.odb $(TOP)/final/rxe_top.odb
	$(call stage,rxe_slice) $(call pnr_stage,rxe_slice,check_threshold,scripts/check_threshold.tcl)
	$(call stage,rxe_top) $(call pnr_stage,rxe_top,check_threshold,scripts/check_threshold.tcl)
	@grep -h "check_threshold:" $(SLICE)/check_threshold.log $(TOP)/check_threshold.log

# The memories' paths of the slice (chip enable, write enable and address,
# the clock gate's enable, every register that takes the read data, and the
# clock arrivals) after the clock tree, on placement wires, and on the
# routed, extracted slice, at SS and FF. A record, not a check.
memory-paths: $(SLICE)/6_cts.odb $(SLICE)/final/rxe_slice.odb
	for stage in 6_cts final/rxe_slice; do for corner in SS FF; do \
		$(call stage,rxe_slice) STAGE=$$stage CORNER=$$corner \
			$(call pnr_stage,rxe_slice,memory_paths_$$(basename $$stage)_$$corner,scripts/memory_paths.tcl) || exit 1; \
	done; done
	@ls $(SLICE)/reports/memory_paths_*.txt

# The top and all eight slice copies timed as one design, in both modes at
# the slow and the fast corner.
check-flat: $(SLICE)/final/rxe_slice.odb $(TOP)/final/rxe_top.odb
	for mode in func shift; do for corner in SS FF; do \
		$(call stage,rxe_top) MODE=$$mode CORNER=$$corner \
			$(call pnr_stage,rxe_top,flat_$${mode}_$$corner,scripts/flat_timing.tcl) || exit 1; \
	done; done
	@grep -h "flat_timing:" $(TOP)/flat_*_SS.log $(TOP)/flat_*_FF.log

check-placed: $(SLICE)/4_place.odb
	$(call stage,rxe_slice) STAGE=4_place MODE=func $(call pnr_stage,rxe_slice,check_placed_func,scripts/check_placed.tcl)
	$(call stage,rxe_slice) STAGE=4_place MODE=shift $(call pnr_stage,rxe_slice,check_placed_shift,scripts/check_placed.tcl)
	@grep -h "check_placed:" $(SLICE)/check_placed_func.log $(SLICE)/check_placed_shift.log

# Each check must reach its own verdict of failure on its bad input in
# tests/cases/; a crash does not count.
check-cases: $(SLICE)/4_place.odb $(SLICE)/3_scan.odb
	@! $(KLAYOUT_PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_staging.v > $(SLICE)/case_withdrawn.log \
		|| { echo "check_withdrawn passed a netlist with the withdrawn macro"; exit 1; }
	@$(KLAYOUT_PYTHON) tests/cases/withdrawn_staging_gds.py $(SLICE)/withdrawn_staging.gds
	@! $(KLAYOUT_PYTHON) scripts/check_withdrawn.py $(SLICE)/withdrawn_staging.gds > $(SLICE)/case_withdrawn_gds.log \
		|| { echo "check_withdrawn passed a GDS with the withdrawn macro"; exit 1; }
	@! $(call stage,rxe_slice) STAGE=4_place EDIT=tests/cases/floorplan_broken.tcl \
		$(call pnr_run,rxe_slice,case_floorplan,scripts/check_floorplan.tcl) \
		|| { echo "check_floorplan passed a broken floorplan"; exit 1; }
	@! $(call stage,rxe_slice) STAGE=3_scan EDIT=tests/cases/utilization_high.tcl \
		$(call pnr_run,rxe_slice,case_utilization,scripts/check_floorplan.tcl) \
		|| { echo "check_floorplan passed a starting utilization far over 52%"; exit 1; }
	@! $(call stage,rxe_slice) STAGE=4_place MODE=func EDIT=tests/cases/placed_broken.tcl \
		$(call pnr_run,rxe_slice,case_placed,scripts/check_placed.tcl) \
		|| { echo "check_placed passed a broken placement"; exit 1; }
	@! $(call stage,rxe_slice) STAGE=4_place EDIT=tests/cases/threshold_swapped.tcl \
		$(call pnr_run,rxe_slice,case_threshold,scripts/check_threshold.tcl) \
		|| { echo "check_threshold passed a slice half in SLVT"; exit 1; }
	@grep -q "check_withdrawn: FAIL" $(SLICE)/case_withdrawn.log \
		&& grep -q "check_withdrawn: FAIL" $(SLICE)/case_withdrawn_gds.log \
		&& grep -q "check_floorplan: FAIL" $(SLICE)/case_floorplan.log \
		&& grep -q "check_floorplan: FAIL" $(SLICE)/case_utilization.log \
		&& grep -q "check_placed: FAIL" $(SLICE)/case_placed.log \
		&& grep -q "check_threshold: FAIL" $(SLICE)/case_threshold.log \
		|| { echo "a check stopped without its verdict on a bad input"; exit 1; }
	@grep -h "FAIL" $(SLICE)/case_withdrawn.log $(SLICE)/case_withdrawn_gds.log $(SLICE)/case_floorplan.log \
		$(SLICE)/case_utilization.log $(SLICE)/case_placed.log $(SLICE)/case_threshold.log
	@echo "check-cases: every check failed on its bad input"

# The sign-off command feeds each slice's whole power at one node of the
# top's grid. This check solves the whole engine flat instead: the top's grid
# with every slice's cells and supply wires in place, each cell at its power
# of the sign-off power run, fed at the top's M9 bumps. It holds the worst
# cell to the 3% per rail and the top's grid at the slice contacts to the
# top's share.
SIGNOFF_POWER := $(BUILD)/signoff
FLAT_DROP_LIMIT := 3.0
flat_drop = openroad -python -no_splash -threads $(THREADS) -exit scripts/flat_drop.py --platform $(PLATFORM_DIR) \
	--top-def $(TOP)/final/rxe_top.def --slice-def $(SLICE)/final/rxe_slice.def \
	--top-power $(SIGNOFF_POWER)/rxe_top/power/instances.tsv \
	--slice-power $(SIGNOFF_POWER)/rxe_slice/power/instances.tsv \
	--cell-limit $(FLAT_DROP_LIMIT) --contact-limit $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/rxe_top.limits.toml)

check-flat-drop: $(SLICE)/final/rxe_slice.odb $(TOP)/final/rxe_top.odb $(PLATFORM_DIR)/.copied
	@$(flat_drop) --bumps signoff/rxe_top.power.toml --out $(TOP)/flat_drop > $(TOP)/flat_drop.log 2>&1 \
		|| { grep -h "flat_drop:" $(TOP)/flat_drop.log; echo "check-flat-drop: FAIL, see $(TOP)/flat_drop.log"; exit 1; }
	@grep -h "flat_drop:" $(TOP)/flat_drop.log

# With the bumps east of the spine taken away, the east slices draw their
# current across the die and the check must fail on both limits.
check-flat-drop-case: $(SLICE)/final/rxe_slice.odb $(TOP)/final/rxe_top.odb $(PLATFORM_DIR)/.copied
	@! $(flat_drop) --bumps tests/cases/flat_drop_west_bumps.toml --nets VDD --out $(TOP)/case_flat_drop \
		> $(TOP)/case_flat_drop.log 2>&1 || { echo "flat_drop passed with no bump east of the spine"; exit 1; }
	@grep -q "cell .*limit.*: FAIL" $(TOP)/case_flat_drop.log \
		&& grep -q "contacts .*limit.*: FAIL" $(TOP)/case_flat_drop.log \
		|| { echo "flat_drop stopped without its verdict on the west bumps"; exit 1; }
	@grep -h "flat_drop: VDD" $(TOP)/case_flat_drop.log
	@echo "check-flat-drop-case: the check failed on its bad input"

# The checks that need a clock tree, routed parasitics or the routed top,
# each on its bad input; outside CI, which stops at placement.
check-cases-final: $(SLICE)/final/rxe_slice.odb $(TOP)/final/rxe_top.odb
	@! $(call stage,rxe_slice) CORNER=SS EDIT=tests/cases/clock_port_register_early.tcl \
		$(call pnr_run,rxe_slice,case_clocks,scripts/check_clocks.tcl) \
		|| { echo "check_clocks passed a port register off its tree"; exit 1; }
	@! $(call stage,rxe_top) MODE=func CORNER=SS MODE_SDC=tests/cases/flat_fast_clock.sdc \
		$(call pnr_run,rxe_top,case_flat,scripts/flat_timing.tcl) \
		|| { echo "flat_timing passed a clock of 600 ps"; exit 1; }
	@grep -q "check_clocks: FAIL" $(SLICE)/case_clocks.log \
		&& grep -q "flat_timing: FAIL" $(TOP)/case_flat.log \
		|| { echo "a check stopped without its verdict on a bad input"; exit 1; }
	@grep -h "FAIL" $(SLICE)/case_clocks.log $(TOP)/case_flat.log
	@echo "check-cases-final: every check failed on its bad input"

# EQUIVALENCE
equivalence-slice: $(SLICE)/4_place.odb $(SLICE)/sources.f
	$(call equivalence,rxe_slice,$(SLICE)/4_place.v,core_clk,core_rst_n=0)

# EARLY SIGN-OFF
early: early-slice early-top

early-slice: $(SLICE)/4_place.odb
	signoff run signoff/rxe_slice.toml --early $(SLICE)/4_place.def -j $(THREADS)

early-top: $(TOP)/synth/netlist.v
	signoff run signoff/rxe_top.toml --early $(TOP)/synth/netlist.v -j $(THREADS)

# SIGN-OFF
# Both levels from the sources to GDS and their hand-off views, the
# sign-off command on the slice and then on the top (whose levels check
# reads the slice's run), the project's own checks, and the record of the
# memories' paths. Every part runs, and the first failure is reported at
# the end.
OWN_CHECKS := check-macro check-floorplan-final check-clocks check-threshold check-flat check-cases \
	check-cases-final check-flat-drop check-flat-drop-case scan-shift four-state
FINAL_SIMS := SCAN_SLICE_NETLIST=$(SLICE)/final/rxe_slice.v SCAN_TOP_NETLIST=$(TOP)/final/rxe_top.v

# SIGNOFF_OPTIONS=--record writes both runs' figures to runs/signoff.csv.
# SLICE_SIGNOFF_OPTIONS and TOP_SIGNOFF_OPTIONS set one level's options
# alone. (--release compares the figures with the committed record, so it
# can't be combined with --record and needs a recorded run before it.)
# The withdrawn-macro check reads every file that exists when it starts, and
# check-cases writes a bad GDS, so it runs first. The other own checks write
# to separate files and run side by side, OWN_JOBS at a time; each of the
# two flat drop runs takes about 10 GB.
OWN_JOBS ?= 4
SLICE_SIGNOFF_OPTIONS ?= $(SIGNOFF_OPTIONS)
TOP_SIGNOFF_OPTIONS ?= $(SIGNOFF_OPTIONS)
signoff: platform
	$(MAKE) final-slice abstract
	$(MAKE) final-top abstract-top handoff
	status=0; \
	signoff run signoff/rxe_slice.toml -j $(THREADS) $(SLICE_SIGNOFF_OPTIONS) || status=1; \
	signoff run signoff/rxe_top.toml -j $(THREADS) $(TOP_SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) check-macro || status=1; \
	$(MAKE) -k -j $(OWN_JOBS) $(filter-out check-macro,$(OWN_CHECKS)) $(FINAL_SIMS) || status=1; \
	$(MAKE) memory-paths || status=1; \
	exit $$status

# CI
# The slice runs through global placement and is held to its constraints,
# floorplan and scan targets and proved equal to its RTL; the top is placed
# on the slice's views for its floorplan check, and both levels have the
# early sign-off. Every part runs, and any failure fails the whole.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
FLOW_CI_CHECKS := early-slice early-top check-placed check-floorplan check-floorplan-top check-cases \
	equivalence-slice sim-cases

# The withdrawn-macro check reads whatever netlists and layouts exist when
# it starts, so it runs after the others.
flow-ci:
	status=0; \
	$(MAKE) -k $(FLOW_CI_CHECKS) || status=1; \
	$(MAKE) check-macro || status=1; \
	exit $$status

# A stage writes its log beside its database. The scan benches read the
# placement logs, which make -j would otherwise look for before placement.
$(SLICE)/%.log: $(SLICE)/%.odb
	@test -f $@

$(TOP)/%.log: $(TOP)/%.odb
	@test -f $@

signoff-ci: signoff-ci-slice signoff-ci-top

signoff-ci-slice:
	signoff run signoff/rxe_slice.toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff_ci/rxe_slice

signoff-ci-top:
	signoff run signoff/rxe_top.toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff_ci/rxe_top

# Three parts run side by side, with threads pinned for about 14 cores.
# The top's mutants are the longest part: the command first builds their
# proof model in one single-threaded synthesis run of about 8 minutes and
# 9 GB, then runs the mutants as wide as its threads allow, so the top gets
# the most. The flow's second job runs short steps beside the slice's early
# sign-off, which needs three timing runs at once to stay off the critical
# path.
CI_LOGS := $(BUILD)/ci
CI_TOP_THREADS ?= 8
CI_SLICE_THREADS ?= 3
CI_FLOW_THREADS ?= 3
CI_PARTS := ci-signoff-top ci-signoff-slice ci-flow

.PHONY: signoff-ci-slice signoff-ci-top $(CI_PARTS)

# $(call ci_part,NAME,COMMAND): the command's output to the part's own log,
# and its verdict and time to the summary.
ci_part = start=$$(date +%s); \
	{ $(2); } > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-18s %s %5d s  %s\n' $(1) $$verdict $$(( $$(date +%s) - start )) $(CI_LOGS)/$(1).log \
		> $(CI_LOGS)/$(1).result; \
	cat $(CI_LOGS)/$(1).result; \
	exit $$status

ci-signoff-top:
	@$(call ci_part,$@,$(MAKE) signoff-ci-top THREADS=$(CI_TOP_THREADS))

ci-signoff-slice:
	@$(call ci_part,$@,$(MAKE) signoff-ci-slice THREADS=$(CI_SLICE_THREADS))

ci-flow:
	@$(call ci_part,$@,$(MAKE) flow-ci -j 2 THREADS=$(CI_FLOW_THREADS) SLICE_VIEW_STAGE=5_detail)

ci: platform
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@status=0; \
	$(MAKE) -k -j 3 --no-print-directory $(CI_PARTS) || status=1; \
	for part in $(CI_PARTS); do \
		echo "==== $$part"; \
		case $$part in \
			ci-signoff-*) cat $(CI_LOGS)/$$part.log ;; \
			*) grep -h -E ': PASS|^check-cases:|^sim-cases:|^SIGNOFF |\*\*\*' $(CI_LOGS)/$$part.log; \
			grep -q PASS $(CI_LOGS)/$$part.result 2>/dev/null || tail -40 $(CI_LOGS)/$$part.log ;; \
		esac; \
	done; \
	echo "==== summary"; \
	cat $(addprefix $(CI_LOGS)/,$(addsuffix .result,$(CI_PARTS))); \
	exit $$status

# MODEL
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model: model/murphi/model.mk is missing"; exit 1
endif

clean:
	rm -rf $(SLICE) $(TOP)
