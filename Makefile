BUILD := build
PLATFORM_DIR := $(BUILD)/platform/asap7
SLICE := $(BUILD)/rxe_slice
TOP := $(BUILD)/rxe_top
# Target density of global placement. The slice's is set just above its
# starting utilization, which spreads the data path's multiplexers enough
# for its horizontal layers.
DENSITY_rxe_slice ?= 0.56
DENSITY_rxe_top ?= 0.65
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: all platform synth-slice synth-top floorplan-slice place-slice detail-slice abstract \
	floorplan-top place-top detail-top grt-top power-sources images early early-slice early-top \
	check-floorplan check-floorplan-top check-placed check-macro check-cases equivalence-slice flow-ci \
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
# stage's .sum holds the hashes of its inputs and settings, and is rewritten
# only when they differ from the last run.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(1)'; } > $@.new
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
		$(SLICE)/views/rxe_slice.lef $(SLICE)/views/rxe_slice_SS.lib FORCE
	$(call record_inputs)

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

$(TOP)/6_cts.sum: $(TOP)/5_detail.odb flow/cts.tcl $(FLOW_COMMON) $(SLICE)/views/rxe_slice_FF.lib FORCE
	$(call record_inputs)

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

$(TOP)/final/rxe_top.gds: $(TOP)/final/rxe_top.odb $(SLICE)/final/rxe_slice.gds flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP)/final/rxe_top.def \
		--lef $(CELL_LEF) $(SLICE)/views/rxe_slice.lef --gds $(CELL_GDS) $(SLICE)/final/rxe_slice.gds \
		--top rxe_top --out $@

# SLICE VIEWS
# One corner a session, each from the routed slice with extracted wires.
abstract: $(SLICE)/views/rxe_slice.lef $(SLICE)/views/rxe_slice_SS.lib $(SLICE)/views/rxe_slice_TT.lib \
	$(SLICE)/views/rxe_slice_FF.lib

$(SLICE)/views.sum: $(SLICE)/final/rxe_slice.odb flow/abstract.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)

$(SLICE)/views/rxe_slice_%.lib: $(SLICE)/views.sum
	$(call stage,rxe_slice) CORNER=$* $(call pnr_stage,rxe_slice,10_abstract_$*,flow/abstract.tcl)

$(SLICE)/views/rxe_slice.lef: $(SLICE)/views/rxe_slice_SS.lib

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

%.png: %.odb flow/image.tcl
	LEVEL=$(notdir $(*D)) PLATFORM=$(PLATFORM_DIR) BUILD=$(BUILD) DEF=$*.def IMAGE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $*.image.log 2>&1

# CHECKS
check-macro: $(PLATFORM_DIR)/.copied
	$(PYTHON) scripts/check_withdrawn.py $(PLATFORM_DIR) \
		$(wildcard $(SLICE)/synth/netlist.v $(SLICE)/*.def $(SLICE)/*.v $(SLICE)/views/*.lef \
		$(TOP)/synth/netlist.v $(TOP)/*.def $(TOP)/*.v $(BUILD)/*/final/*.gds)

check-floorplan: $(SLICE)/4_place.odb
	$(call stage,rxe_slice) STAGE=4_place $(call pnr_stage,rxe_slice,check_floorplan,scripts/check_floorplan.tcl)
	@grep -h "check_floorplan:" $(SLICE)/check_floorplan.log

check-floorplan-top: $(TOP)/4_place.odb
	$(call stage,rxe_top) STAGE=4_place $(call pnr_stage,rxe_top,check_floorplan,scripts/check_floorplan.tcl)
	@grep -h "check_floorplan:" $(TOP)/check_floorplan.log

check-placed: $(SLICE)/4_place.odb
	$(call stage,rxe_slice) STAGE=4_place MODE=func $(call pnr_stage,rxe_slice,check_placed_func,scripts/check_placed.tcl)
	$(call stage,rxe_slice) STAGE=4_place MODE=shift $(call pnr_stage,rxe_slice,check_placed_shift,scripts/check_placed.tcl)
	@grep -h "check_placed:" $(SLICE)/check_placed_func.log $(SLICE)/check_placed_shift.log

# Each check must reach its own verdict of failure on its bad input in
# tests/cases/; a crash does not count.
check-cases: $(SLICE)/4_place.odb
	@! $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_staging.v > $(SLICE)/case_withdrawn.log \
		|| { echo "check_withdrawn passed a netlist with the withdrawn macro"; exit 1; }
	@! $(call stage,rxe_slice) STAGE=4_place EDIT=tests/cases/floorplan_broken.tcl \
		$(call pnr_run,rxe_slice,case_floorplan,scripts/check_floorplan.tcl) \
		|| { echo "check_floorplan passed a broken floorplan"; exit 1; }
	@! $(call stage,rxe_slice) STAGE=4_place MODE=func EDIT=tests/cases/placed_broken.tcl \
		$(call pnr_run,rxe_slice,case_placed,scripts/check_placed.tcl) \
		|| { echo "check_placed passed a broken placement"; exit 1; }
	@grep -q "check_withdrawn: FAIL" $(SLICE)/case_withdrawn.log \
		&& grep -q "check_floorplan: FAIL" $(SLICE)/case_floorplan.log \
		&& grep -q "check_placed: FAIL" $(SLICE)/case_placed.log \
		|| { echo "a check stopped without its verdict on a bad input"; exit 1; }
	@grep -h "FAIL" $(SLICE)/case_withdrawn.log $(SLICE)/case_floorplan.log $(SLICE)/case_placed.log
	@echo "check-cases: every check failed on its bad input"

# EQUIVALENCE
equivalence-slice: $(SLICE)/4_place.odb $(SLICE)/sources.f
	$(call equivalence,rxe_slice,$(SLICE)/4_place.v,core_clk)

# EARLY SIGN-OFF
early: early-slice early-top

early-slice: $(SLICE)/4_place.odb
	signoff run signoff/rxe_slice.toml --early $(SLICE)/4_place.def

early-top: $(TOP)/synth/netlist.v
	signoff run signoff/rxe_top.toml --early $(TOP)/synth/netlist.v

# CI
# The slice runs through global placement and is held to its constraints,
# floorplan and scan targets and proved equal to its RTL; the top is placed
# on the slice's views for its floorplan check. Every part runs, and any
# failure fails the whole.
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

flow-ci: check-placed check-floorplan check-floorplan-top check-cases check-macro equivalence-slice sim-cases

signoff-ci:
	signoff run signoff/rxe_slice.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff_ci/rxe_slice
	signoff run signoff/rxe_top.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff_ci/rxe_top

ci: platform
	$(MAKE) -k signoff-ci flow-ci early

# MODEL
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model: model/murphi/model.mk is missing"; exit 1
endif

clean:
	rm -rf $(SLICE) $(TOP)
