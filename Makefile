# Horsetail-DUC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

include tools/tools.mk
include tools/checks.mk
include kit_update.mk
include handoff.mk
include ring_cut.mk

BUILD := build
PART := hduc_antenna
TOP := hduc_top
BLOCK_DIR := $(abspath $(BUILD)/$(PART)/abstract)

RTL_$(PART) := $(sort $(wildcard rtl/common/*.v) $(wildcard rtl/antenna/*.v))
RTL_$(TOP) := $(sort $(wildcard rtl/common/*.v) $(wildcard rtl/top/*.v))
MACROS_$(PART) := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACROS_$(TOP) := RM_IHPSG13_1P_256x32_c2_bm_bist
CLOCKS_$(PART) := core_clk
CLOCKS_$(TOP) := core_clk ring_clk
ABSTRACT := $(BUILD)/$(PART)/abstract/$(PART).lef \
    $(foreach corner,slow typ fast,$(BUILD)/$(PART)/abstract/$(PART)_$(corner).lib)
STAGES := 1_floorplan:floorplan 2_macros:macros 3_pins:pins 4_scan_swap:scan_swap \
    5_grid:grid 6_place_global:place_global 7_place_detail:place_detail
FLOW_COMMON := flow/common.tcl flow/views.tcl flow/bands.tcl

.PHONY: all place eco detours ci signoff release release-build port-flops port-flops-fails own-checks-eco flow-ci check-floorplan-ci equivalence partition top check-floorplan check-floorplan-fails early mutant-proofs pictures pictures-eco versions clean FORCE

all: place check-floorplan pictures

place: partition top
partition: $(BUILD)/$(PART)/7_place_detail.shift $(BUILD)/$(PART)/final.gds $(ABSTRACT)
top: $(BUILD)/$(TOP)/7_place_detail.shift $(BUILD)/$(TOP)/final.gds

# Write a stamp of its inputs' contents, and touch it only when they change
# A stage then reruns only when the content of something it reads has changed.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Synthesis of a level
$(BUILD)/$(PART)/synth.stamp: $(RTL_$(PART)) tools/synth.tcl tools/tools.mk flow/$(PART).tcl constraints/$(PART).sdc FORCE
	$(stamp)
# The top's stages read the partition's abstract and its views at every corner, so all of them come first.
$(BUILD)/$(TOP)/synth.stamp: $(RTL_$(TOP)) tools/synth.tcl tools/tools.mk flow/$(TOP).tcl constraints/$(TOP).sdc \
    $(ABSTRACT) FORCE
	$(stamp)
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	rm -rf $(@D)/stages
	$(call SYNTHESIZE,$*,$(@D),$(RTL_$*)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call SYNTHESIS_SUMMARY,$(@D)/synth.log)

# Layout stages of a level, each reading the database of the one before
define layout_stage
$(BUILD)/%/$(1).stamp: $(2) flow/$(3).tcl $(FLOW_COMMON) flow/%.tcl constraints/%.sdc tools/tools.mk $(4) FORCE
	$$(stamp)
$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).stamp
	$$(call LAYOUT,$$*,$$(@D),flow/$(3).tcl) > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
	grep "^FIGURE" $$(@D)/$(1).log || true
endef
$(eval $(call layout_stage,1_floorplan,$(BUILD)/%/synth.v,floorplan,))
$(eval $(call layout_stage,2_macros,$(BUILD)/%/1_floorplan.odb,macros,))
$(eval $(call layout_stage,3_pins,$(BUILD)/%/2_macros.odb,pins,flow/$(TOP).north_pins))
$(eval $(call layout_stage,4_scan_swap,$(BUILD)/%/3_pins.odb,scan_swap,))
$(eval $(call layout_stage,5_grid,$(BUILD)/%/4_scan_swap.odb,grid,))
$(eval $(call layout_stage,6_place_global,$(BUILD)/%/5_grid.odb,place_global,flow/scan_stitch.tcl flow/checks.tcl))
$(eval $(call layout_stage,7_place_detail,$(BUILD)/%/6_place_global.odb,place_detail,flow/checks.tcl))
$(eval $(call layout_stage,8_cts,$(BUILD)/%/7_place_detail.odb,cts,))
$(eval $(call layout_stage,9_route_global,$(BUILD)/%/8_cts.odb,route_global,))
$(eval $(call layout_stage,10_route_detail,$(BUILD)/%/9_route_global.odb,route_detail,))
$(eval $(call layout_stage,11_finish,$(BUILD)/%/10_route_detail.odb,finish,))

# Last repair of each level, on its routed and extracted layout, by the same script as the kit update's ECO
$(BUILD)/%/12_repair.stamp: $(BUILD)/%/11_finish.odb flow/eco.tcl $(FLOW_COMMON) flow/%.tcl constraints/%.sdc tools/tools.mk FORCE
	$(stamp)
$(BUILD)/%/12_repair.odb: $(BUILD)/%/12_repair.stamp
	FLOW_ECO_STAGE=12_repair FLOW_ECO_START=$(BUILD)/$*/11_finish.odb $(call LAYOUT,$*,$(@D),flow/eco.tcl) > $(@D)/12_repair.log 2>&1 \
	    || { tail -30 $(@D)/12_repair.log; exit 1; }
	grep "^FIGURE" $(@D)/12_repair.log

# GDS of a level: the routed layout with the drawn cells, SRAMs and blocks merged in
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2).$(1)) $(SRAM_DIR)/$(1)/$(2).$(1))
LEFS_$(PART) := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS_$(PART)),$(call macro_view,lef,$(macro)))
LEFS_$(TOP) := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(MACROS_$(TOP)),$(call macro_view,lef,$(macro))) $(BUILD)/$(PART)/abstract/$(PART).lef
BLOCK_GDS_$(TOP) := $(BUILD)/$(PART)/final.gds
$(BUILD)/%/final.gds: $(BUILD)/%/12_repair.odb flow/gds.py $$(BLOCK_GDS_$$*)
	klayout -zz -r flow/gds.py -rd top=$* -rd layout_def=$(BUILD)/$*/final.def -rd lefs="$(LEFS_$*)" \
	    -rd libraries="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS_$*),$(call macro_view,gds,$(macro)))" \
	    -rd blocks="$(BLOCK_GDS_$*)" -rd layer_map=$(LAYER_MAP) -rd out=$@ > $(BUILD)/$*/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/gds.log; exit 1; }
	tail -1 $(BUILD)/$*/gds.log

# Kit update ECO of a level, on its signed-off layout, with the updated libraries and wire capacitance
# The top's ECO reads the partition's ECO views.
ECO := $(BUILD)/eco
ECO_BLOCK_DIR := $(abspath $(ECO)/$(PART)/abstract)
ECO_ABSTRACT := $(ECO)/$(PART)/abstract/$(PART).lef \
    $(foreach corner,slow typ fast,$(ECO)/$(PART)/abstract/$(PART)_$(corner).lib)
# The top's ECO starts from its layout with the partition's ECO abstract loaded and the nets at the partition pins
# routed again (flow/eco_views.tcl), since the partition's ECO may change its wiring beside its pins.
ECO_INPUTS_$(PART) :=
ECO_INPUTS_$(TOP) := $(ECO_ABSTRACT) $(ECO)/$(TOP)/11_views.odb
ECO_START_$(PART) := $(BUILD)/$(PART)/12_repair.odb
ECO_START_$(TOP) := $(ECO)/$(TOP)/11_views.odb
ECO_ENV = FLOW_KIT_UPDATE=$(abspath $(KIT_UPDATE))
ECO_RUN = $(subst BLOCK_DIR=$(BLOCK_DIR),BLOCK_DIR=$(ECO_BLOCK_DIR),$(call LAYOUT,$(1),$(ECO)/$(1),$(2),$(3)))
ECO_LAYOUT = $(ECO_ENV) FLOW_ECO_START=$(ECO_START_$(1)) FLOW_ECO_STAGE=12_eco $(call ECO_RUN,$(1),$(2),$(3))
$(ECO)/$(TOP)/11_views.stamp: $(BUILD)/$(TOP)/12_repair.odb flow/eco_views.tcl $(FLOW_COMMON) flow/$(TOP).tcl \
    constraints/$(TOP).sdc tools/tools.mk $(KIT_UPDATE_VIEWS) $(ECO_ABSTRACT) FORCE
	$(stamp)
$(ECO)/$(TOP)/11_views.odb: $(ECO)/$(TOP)/11_views.stamp
	$(ECO_ENV) FLOW_ECO_STAGE=11_views FLOW_ECO_DEF=$(BUILD)/$(TOP)/12_repair.def $(call ECO_RUN,$(TOP),flow/eco_views.tcl) \
	    > $(@D)/11_views.log 2>&1 || { tail -30 $(@D)/11_views.log; exit 1; }
	grep "^FIGURE" $(@D)/11_views.log
$(ECO)/%/12_eco.stamp: $(BUILD)/%/12_repair.odb flow/eco.tcl $(FLOW_COMMON) flow/%.tcl constraints/%.sdc tools/tools.mk \
    $(KIT_UPDATE_VIEWS) $$(ECO_INPUTS_$$*) FORCE
	$(stamp)
$(ECO)/%/12_eco.odb: $(ECO)/%/12_eco.stamp
	$(call ECO_LAYOUT,$*,flow/eco.tcl) > $(@D)/12_eco.log 2>&1 || { tail -30 $(@D)/12_eco.log; exit 1; }
	grep "^FIGURE" $(@D)/12_eco.log
$(ECO)/$(PART)/abstract/$(PART)_%.lib: $(ECO)/$(PART)/12_eco.odb flow/abstract.tcl
	@mkdir -p $(@D)
	FLOW_ABSTRACT_STAGE=12_eco $(call ECO_LAYOUT,$(PART),flow/abstract.tcl,$*) > $(ECO)/$(PART)/abstract_$*.log 2>&1 \
	    || { tail -20 $(ECO)/$(PART)/abstract_$*.log; exit 1; }
$(ECO)/$(PART)/abstract/$(PART).lef: $(ECO)/$(PART)/abstract/$(PART)_slow.lib
	test -s $@
BLOCK_GDS_ECO_$(TOP) := $(ECO)/$(PART)/final.gds
LEFS_ECO_$(PART) := $(LEFS_$(PART))
LEFS_ECO_$(TOP) := $(filter-out $(BUILD)/$(PART)/abstract/$(PART).lef,$(LEFS_$(TOP))) $(ECO)/$(PART)/abstract/$(PART).lef
$(ECO)/%/final.gds: $(ECO)/%/12_eco.odb flow/gds.py $$(BLOCK_GDS_ECO_$$*)
	klayout -zz -r flow/gds.py -rd top=$* -rd layout_def=$(ECO)/$*/final.def -rd lefs="$(LEFS_ECO_$*)" \
	    -rd libraries="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS_$*),$(call macro_view,gds,$(macro)))" \
	    -rd blocks="$(BLOCK_GDS_ECO_$*)" -rd layer_map=$(LAYER_MAP) -rd out=$@ > $(ECO)/$*/gds.log 2>&1 \
	    || { tail -20 $(ECO)/$*/gds.log; exit 1; }
	tail -1 $(ECO)/$*/gds.log
eco: $(ECO)/$(PART)/final.gds $(ECO_ABSTRACT) $(ECO)/$(TOP)/final.gds

# Shift-mode timing of a placed level
$(BUILD)/%/7_place_detail.shift: $(BUILD)/%/7_place_detail.odb flow/report_shift.tcl constraints/%.sdc
	$(call LAYOUT,$*,$(@D),flow/report_shift.tcl) > $(@D)/report_shift.log 2>&1 || { tail -20 $(@D)/report_shift.log; exit 1; }
	grep "^FIGURE" $(@D)/report_shift.log

# Partition abstract, each corner's timing view in a session of its own
$(BUILD)/$(PART)/abstract/$(PART)_%.lib: $(BUILD)/$(PART)/12_repair.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call LAYOUT,$(PART),$(BUILD)/$(PART),flow/abstract.tcl,$*) > $(BUILD)/$(PART)/abstract_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/$(PART)/abstract_$*.log; exit 1; }
$(BUILD)/$(PART)/abstract/$(PART).lef: $(BUILD)/$(PART)/abstract/$(PART)_slow.lib
	test -s $@

# Equivalence of the partition's placed netlist with its RTL
equivalence: $(BUILD)/$(PART)/6_place_global.odb
	$(call EQUIVALENCE,$(PART),$(BUILD)/$(PART)/6_place_global.v,$(RTL_$(PART)),$(BUILD)/$(PART)/stages)

# Every landing check, with a count of passed and failed steps
ci:
	bash scripts/ci.sh

# Both levels to GDS, the whole sign-off of each in turn, then the project's own checks, and the same for the kit
# update ECO of both levels
# The top's configuration must hold the power that its partition's sign-off of this build gives, so a stale value
# stops the run before the top's sign-off.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs.
signoff: partition top
	signoff run signoff/$(PART).toml --out $(BUILD)/signoff/$(PART) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff_$(PART).log
	grep -Eq '^SIGNOFF (PASS|OPEN)' $(BUILD)/signoff_$(PART).log
	$(MAKE) macro-power-check
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff_$(TOP).log
	grep -Eq '^SIGNOFF (PASS|OPEN)' $(BUILD)/signoff_$(TOP).log
	$(MAKE) own-checks
	$(MAKE) eco
	signoff run signoff/$(PART)_eco.toml --out $(BUILD)/signoff/$(PART)_eco -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff_$(PART)_eco.log
	grep -Eq '^SIGNOFF (PASS|OPEN)' $(BUILD)/signoff_$(PART)_eco.log
	$(MAKE) macro-power-check-eco
	signoff run signoff/$(TOP)_eco.toml --out $(BUILD)/signoff/$(TOP)_eco -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff_$(TOP)_eco.log
	grep -Eq '^SIGNOFF (PASS|OPEN)' $(BUILD)/signoff_$(TOP)_eco.log
	$(MAKE) own-checks-eco

# Whole release build from an empty build folder, as one command: the recorded sign-off of all four
# configurations, the release bars, both hand-offs and the figures that the release record quotes. Each step's
# start, end and exit status go to $(BUILD)/release_build.log.
RELEASE_STEPS := signoff:SIGNOFF_FLAGS=--record release handoff-eco handoff detours clock-gates pictures pictures-eco
release-build:
	@mkdir -p $(BUILD)
	@echo "start $$(date -u +%FT%TZ) commit $$(git rev-parse HEAD) threads $(THREADS)" | tee $(BUILD)/release_build.log
	@for step in $(RELEASE_STEPS); do \
	    target=$${step%%:*}; flags=$$([ "$$step" = "$$target" ] || echo "$${step#*:}"); \
	    echo "step $$target $$flags start $$(date -u +%FT%TZ)" | tee -a $(BUILD)/release_build.log; \
	    $(MAKE) $$target $$flags THREADS=$(THREADS); status=$$?; \
	    echo "step $$target end $$(date -u +%FT%TZ) exit $$status" | tee -a $(BUILD)/release_build.log; \
	    [ $$status -eq 0 ] || exit $$status; \
	done
	@echo "end $$(date -u +%FT%TZ)" | tee -a $(BUILD)/release_build.log

# Release: the release bars on each level's ECO configuration, once both levels have passed and their figures
# are recorded; an open item fails it
release:
	signoff run signoff/$(PART)_eco.toml --release --out $(BUILD)/signoff/$(PART)_eco_release -j $(THREADS) \
	    | tee $(BUILD)/release_$(PART).log
	grep -q '^SIGNOFF PASS' $(BUILD)/release_$(PART).log
	signoff run signoff/$(TOP)_eco.toml --release --out $(BUILD)/signoff/$(TOP)_eco_release -j $(THREADS) \
	    | tee $(BUILD)/release_$(TOP).log
	grep -q '^SIGNOFF PASS' $(BUILD)/release_$(TOP).log

# Own checks of the ECO: no banned cell at any level, scan shift through every chain of the changed netlists, and
# flat timing of the ECO's sign-off layouts with the updated libraries
own-checks-eco:
	$(MAKE) banned-cells NETLISTS="$(ECO)/$(PART)/final.v $(ECO)/$(TOP)/final.v $(BUILD)/signoff/$(PART)_eco/layout/final.v $(BUILD)/signoff/$(TOP)_eco/layout/final.v"
	$(call SCAN_SHIFT,$(PART),$(ECO)/$(PART)/final.v,$(BUILD)/$(PART)/figures.txt,$(CHECKS_BUILD)/scan_eco_$(PART))
	$(call SCAN_SHIFT,$(TOP),$(ECO)/$(TOP)/final.v $(ECO)/$(PART)/final.v,$(BUILD)/$(PART)/figures.txt $(BUILD)/$(TOP)/figures.txt,$(CHECKS_BUILD)/scan_eco_$(TOP))
	$(MAKE) flat-timing-eco

# Flow of the partition through global placement, for every landing
flow-ci: $(BUILD)/$(PART)/6_place_global.odb

# The partition legalized and held to the floorplan and scan targets
check-floorplan-ci: $(BUILD)/$(PART)/7_place_detail.odb
	$(call CHECK_FLOORPLAN,$(PART),$(BUILD)/$(PART))

# Checks of the placed designs against the floorplan and scan targets
check-floorplan: $(BUILD)/$(PART)/7_place_detail.odb $(BUILD)/$(TOP)/7_place_detail.odb
	$(call CHECK_FLOORPLAN,$(PART),$(BUILD)/$(PART))
	$(call CHECK_FLOORPLAN,$(TOP),$(BUILD)/$(TOP))

# Show that the checker fails on a rotated RAM, and on a starting utilization below and above its target
check-floorplan-fails:
	@mkdir -p $(BUILD)
	@if $(call CHECK_FLOORPLAN,$(PART),tests/cases/floorplan_rotated_ram) > $(BUILD)/check_floorplan_fails.log 2>&1; then \
	    echo "check-floorplan-fails: the checker passed a rotated RAM"; exit 1; fi
	@grep "^FAIL" $(BUILD)/check_floorplan_fails.log
	@grep -q "rotated by 90 degrees" $(BUILD)/check_floorplan_fails.log
	@for case in low high; do \
	    if $(call CHECK_FLOORPLAN,$(PART),tests/cases/floorplan_$${case}_utilization) > $(BUILD)/check_floorplan_$$case.log 2>&1; then \
	        echo "check-floorplan-fails: the checker passed a $$case starting utilization"; exit 1; fi; \
	    grep "^FAIL: starting utilization" $(BUILD)/check_floorplan_$$case.log || exit 1; \
	done
	@echo "check-floorplan-fails: the checker failed on each bad layout, as it must"

# Distances of the top's port flops from their pins, before and after the kit update
port-flops: $(BUILD)/$(TOP)/final.gds
	python3 scripts/port_flop_distance.py $(BUILD)/$(TOP)/final.def $(wildcard $(ECO)/$(TOP)/final.def)

# Show that the distance report fails on a layout without the top's ports
port-flops-fails:
	@if python3 scripts/port_flop_distance.py tests/cases/floorplan_low_utilization/7_place_detail.def > $(BUILD)/port_flops_fails.log 2>&1; then \
	    echo "port-flops-fails: the report passed a layout without ports"; exit 1; fi
	@grep "^FAIL" $(BUILD)/port_flops_fails.log
	@echo "port-flops-fails: the report failed on the layout without ports, as it must"

# Pictures of the placed levels
pictures: runs/$(PART).png runs/$(TOP).png
runs/%.png: $(BUILD)/%/12_repair.odb flow/picture.tcl
	$(call PICTURE,$*,$(BUILD)/$*,$@) > $(BUILD)/$*/picture.log 2>&1 || { tail -5 $(BUILD)/$*/picture.log; exit 1; }
# Pictures of the ECO layouts, each level with the partition's ECO abstract
pictures-eco: runs/$(PART)_eco.png runs/$(TOP)_eco.png
runs/%_eco.png: $(ECO)/%/12_eco.odb flow/picture.tcl
	$(subst BLOCK_DIR=$(BLOCK_DIR),BLOCK_DIR=$(ECO_BLOCK_DIR),$(call PICTURE,$*,$(ECO)/$*,$@)) > $(ECO)/$*/picture.log 2>&1 \
	    || { tail -5 $(ECO)/$*/picture.log; exit 1; }
	convert $@ -colors 32 PNG8:$@
	test $$(stat -c %s $@) -lt 300000

# Early sign-off of the constraints on the placed DEF of each level
early: $(BUILD)/$(PART)/7_place_detail.odb $(BUILD)/$(TOP)/7_place_detail.odb
	signoff run signoff/$(PART).toml --early $(BUILD)/$(PART)/7_place_detail.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/7_place_detail.def

# Nets whose routes go round a macro, on the final layout of each level
DETOURS = DETOUR_LEVEL=$(1) DETOUR_DEF=$(2) DETOUR_REPORT=$(3) BLOCK_DIR=$(BLOCK_DIR) $(OPENROAD) scripts/report_detours.tcl
detours: $(BUILD)/$(PART)/final.gds $(BUILD)/$(TOP)/final.gds
	@mkdir -p $(BUILD)/detours
	$(call DETOURS,$(PART),$(BUILD)/$(PART)/final.def,$(BUILD)/detours/$(PART).tsv) | grep "^DETOURS"
	$(call DETOURS,$(TOP),$(BUILD)/$(TOP)/final.def,$(BUILD)/detours/$(TOP).tsv) | grep "^DETOURS"

# Antenna ratios of the top's merged layouts, before and after the kit update, with each metal step counting only
# the diodes it reaches; the sign-off's antenna check reads the router's view, which has no gate area inside a
# partition. About 25 minutes a layout at 2 threads, outside CI.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
antenna-strict: $(BUILD)/$(TOP)/final.gds $(ECO)/$(TOP)/final.gds
	python3 scripts/antenna_strict.py --gds $(BUILD)/$(TOP)/final.gds --top $(TOP) --out $(BUILD)/antenna_strict/signoff
	python3 scripts/antenna_strict.py --gds $(ECO)/$(TOP)/final.gds --top $(TOP) --out $(BUILD)/antenna_strict/eco

# The check must find markers on an inverter whose input carries a long wire
antenna-strict-fails:
	@mkdir -p $(BUILD)/antenna_strict/fails
	$(KLAYOUT_PYTHON) tests/cases/antenna_long_wire/make_layout.py $(BUILD)/antenna_strict/fails/antenna_long_wire.gds
	! python3 scripts/antenna_strict.py --gds $(BUILD)/antenna_strict/fails/antenna_long_wire.gds \
	    --top antenna_long_wire --out $(BUILD)/antenna_strict/fails --threads 1 | tee $(BUILD)/antenna_strict/fails.log
	grep -Eq '^ANTENNA STRICT FAIL antenna_long_wire: [1-9][0-9]* markers' $(BUILD)/antenna_strict/fails.log

# Sequential equivalence of each surviving mutant with the RTL, and a failing proof of a mutant that differs.
# Rule proofs (tests/formal/rule_*) must pass on the RTL and fail with a trace on a copy that breaks the rule.
mutant-proofs:
	BUILD=$(BUILD) bash scripts/mutant_proofs.sh $(PROOF)

# Tool versions, for the table in tools/README.rst
versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/$(PART) $(BUILD)/$(TOP)
