# Kit update

# Keep the default goal of the including Makefile, wherever the include stands
KIT_UPDATE_GOAL := $(.DEFAULT_GOAL)

KIT_UPDATE := build/kit_update
KIT_UPDATE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_UPDATE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_UPDATE_BANNED := sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_mux4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# Sign-off's capacitance scale of each corner, which a corner's own rules must carry
KIT_UPDATE_CORNER_SCALES := slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88
KIT_UPDATE_FACTORS := Metal1 1.10 Metal2 1.10 Metal3 1.10 Metal4 1.10 Metal5 1.10 TopMetal1 1.05
KIT_UPDATE_OPENROAD := openroad -no_init -no_splash -exit

# Kit files that the update reads
KIT_UPDATE_TECH_LEF := $(KIT_UPDATE_PLATFORM)/lef/sg13g2_tech.lef
KIT_UPDATE_CELL_LEF := $(KIT_UPDATE_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_UPDATE_LIBERTY := $(foreach corner,$(KIT_UPDATE_CORNERS),$(KIT_UPDATE_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib)
KIT_UPDATE_SETRC := $(KIT_UPDATE_PLATFORM)/setRC.tcl
KIT_UPDATE_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_UPDATE_SOURCES := $(KIT_UPDATE_TECH_LEF) $(KIT_UPDATE_LIBERTY) $(KIT_UPDATE_SETRC) $(KIT_UPDATE_RULES)

# Updated views
KIT_UPDATE_VIEWS := $(foreach corner,$(KIT_UPDATE_CORNERS),$(KIT_UPDATE)/sg13g2_stdcell_$(corner).lib) \
    $(KIT_UPDATE)/setRC.tcl $(foreach corner,$(KIT_UPDATE_CORNERS),$(KIT_UPDATE)/rcx_$(corner).rules)

# Kit update script: $(1) output folder, $(2) layer factors
KIT_UPDATE_RUN = KIT_UPDATE_OUT=$(1) KIT_UPDATE_FACTORS="$(2)" KIT_UPDATE_BANNED="$(KIT_UPDATE_BANNED)" \
    KIT_UPDATE_CORNER_SCALES="$(KIT_UPDATE_CORNER_SCALES)" \
    KIT_UPDATE_CORNERS="$(KIT_UPDATE_CORNERS)" KIT_UPDATE_TECH_LEF=$(KIT_UPDATE_TECH_LEF) \
    KIT_UPDATE_LIBERTY="$(KIT_UPDATE_LIBERTY)" KIT_UPDATE_SETRC=$(KIT_UPDATE_SETRC) KIT_UPDATE_RULES=$(KIT_UPDATE_RULES) \
    tclsh scripts/kit_update.tcl

# Probe extraction: $(1) rules, $(2) output path without its .spef or .log
KIT_UPDATE_PROBE := $(KIT_UPDATE)/probe
KIT_UPDATE_EXTRACT = PROBE_TECH_LEF=$(KIT_UPDATE_TECH_LEF) PROBE_CELL_LEF=$(KIT_UPDATE_CELL_LEF) \
    PROBE_DEF=tests/cases/kit_update_probe/kit_probe.def PROBE_RULES=$(1) PROBE_SPEF=$(2).spef \
    $(KIT_UPDATE_OPENROAD) scripts/kit_update_extract.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# Probe ratios: $(1) SPEF with the kit's rules, $(2) SPEFs with updated rules
# The rules keep six digits, so a net's ratio can stray from its factor by a few parts in a million.
KIT_UPDATE_TOLERANCE := 0.001
KIT_UPDATE_PROBE_NETS := Metal1 probe_metal1 Metal2 probe_metal2 Metal3 probe_metal3 Metal4 probe_metal4 \
    Metal5 probe_metal5 TopMetal1 probe_topmetal1
KIT_UPDATE_RATIOS = PROBE_BEFORE=$(1) PROBE_AFTER="$(2)" PROBE_NETS="$(KIT_UPDATE_PROBE_NETS)" \
    PROBE_CORNER_SCALES="$(KIT_UPDATE_CORNER_SCALES)" \
    PROBE_FACTORS="$(KIT_UPDATE_FACTORS)" PROBE_TOLERANCE=$(KIT_UPDATE_TOLERANCE) tclsh scripts/kit_update_ratios.tcl

# Flow layer RC read back in OpenROAD: $(1) updated settings
KIT_UPDATE_LAYER_RC = RC_TECH_LEF=$(KIT_UPDATE_TECH_LEF) RC_CELL_LEF=$(KIT_UPDATE_CELL_LEF) \
    RC_LIBERTY=$(KIT_UPDATE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib RC_DEF=tests/cases/kit_update_probe/kit_probe.def \
    RC_KIT=$(KIT_UPDATE_SETRC) RC_UPDATED=$(1) RC_FACTORS="$(KIT_UPDATE_FACTORS)" RC_TOLERANCE=$(KIT_UPDATE_TOLERANCE) \
    $(KIT_UPDATE_OPENROAD) scripts/kit_update_layer_rc.tcl

# Netlist link: $(1) Liberty, $(2) netlist, $(3) top
KIT_UPDATE_LINK = LINK_TECH_LEF=$(KIT_UPDATE_TECH_LEF) LINK_CELL_LEF=$(KIT_UPDATE_CELL_LEF) LINK_LIBERTY=$(1) \
    LINK_NETLIST=$(2) LINK_TOP=$(3) $(KIT_UPDATE_OPENROAD) scripts/kit_update_link.tcl

.PHONY: kit-update kit-update-inputs kit-update-probe kit-update-probe-fails kit-update-refuses banned-cells banned-cells-fails

kit-update: $(KIT_UPDATE_VIEWS)

# Write a stamp of the script, the kit files and the settings, and touch it only when they change
# The views then follow the content of their inputs, not their dates.
$(KIT_UPDATE)/kit_update.stamp: scripts/kit_update.tcl kit-update-inputs
	@mkdir -p $(@D)
	@for source in $(KIT_UPDATE_SOURCES); do \
	    test -s $$source || { echo "kit-update: FAIL: kit file $$source is missing or empty"; exit 1; }; \
	done
	@{ sha256sum scripts/kit_update.tcl $(KIT_UPDATE_SOURCES); \
	    echo "banned $(KIT_UPDATE_BANNED)"; echo "factors $(KIT_UPDATE_FACTORS)"; echo "corners $(KIT_UPDATE_CORNERS)"; \
	    echo "corner scales $(KIT_UPDATE_CORNER_SCALES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

$(KIT_UPDATE_VIEWS) &: $(KIT_UPDATE)/kit_update.stamp
	$(call KIT_UPDATE_RUN,$(KIT_UPDATE),$(KIT_UPDATE_FACTORS)) > $(KIT_UPDATE)/kit_update.log 2>&1 \
	    || { cat $(KIT_UPDATE)/kit_update.log; exit 1; }
	grep -E "removed|scaled|x1" $(KIT_UPDATE)/kit_update.log

# Extract the probe layout with the kit's rules and each corner's updated rules, compare, and read back the flow's RC
kit-update-probe: $(KIT_UPDATE_VIEWS) tests/cases/kit_update_probe/kit_probe.def
	@mkdir -p $(KIT_UPDATE_PROBE)
	$(call KIT_UPDATE_EXTRACT,$(KIT_UPDATE_RULES),$(KIT_UPDATE_PROBE)/kit)
	for corner in $(KIT_UPDATE_CORNERS); do \
	    $(call KIT_UPDATE_EXTRACT,$(KIT_UPDATE)/rcx_$$corner.rules,$(KIT_UPDATE_PROBE)/$$corner); \
	done
	$(call KIT_UPDATE_RATIOS,$(KIT_UPDATE_PROBE)/kit.spef,$(foreach corner,$(KIT_UPDATE_CORNERS),$(KIT_UPDATE_PROBE)/$(corner).spef))
	$(call KIT_UPDATE_LAYER_RC,$(KIT_UPDATE)/setRC.tcl) > $(KIT_UPDATE_PROBE)/layer_rc.log 2>&1 \
	    || { cat $(KIT_UPDATE_PROBE)/layer_rc.log; exit 1; }
	grep -v "^\[" $(KIT_UPDATE_PROBE)/layer_rc.log

# Show that the probe and the RC check fail on swapped layer factors
KIT_UPDATE_SWAPPED := $(KIT_UPDATE)/swapped_factors
kit-update-probe-fails: tests/cases/kit_update_swapped_factors/layer_factors
	@mkdir -p $(KIT_UPDATE_SWAPPED)
	@$(call KIT_UPDATE_RUN,$(KIT_UPDATE_SWAPPED),$$(cat $<)) > $(KIT_UPDATE_SWAPPED)/kit_update.log 2>&1 \
	    || { cat $(KIT_UPDATE_SWAPPED)/kit_update.log; exit 1; }
	@$(call KIT_UPDATE_EXTRACT,$(KIT_UPDATE_RULES),$(KIT_UPDATE_SWAPPED)/kit)
	@$(call KIT_UPDATE_EXTRACT,$(KIT_UPDATE_SWAPPED)/rcx_typ_1p20V_25C.rules,$(KIT_UPDATE_SWAPPED)/typ_1p20V_25C)
	@if $(call KIT_UPDATE_RATIOS,$(KIT_UPDATE_SWAPPED)/kit.spef,$(KIT_UPDATE_SWAPPED)/typ_1p20V_25C.spef) \
	    > $(KIT_UPDATE_SWAPPED)/ratios.log 2>&1; then \
	    echo "kit-update-probe-fails: the probe passed swapped factors"; exit 1; fi
	@grep "^FAIL" $(KIT_UPDATE_SWAPPED)/ratios.log
	@for layer in Metal1 Metal2 Metal3 Metal4 Metal5; do \
	    grep -q "^FAIL: $$layer net probe_$${layer,} changes by x1.0500 .*, expected x1.1000" $(KIT_UPDATE_SWAPPED)/ratios.log || exit 1; \
	done
	@grep -q "^FAIL: TopMetal1 net probe_topmetal1 changes by x1.1000 .*, expected x1.0500" $(KIT_UPDATE_SWAPPED)/ratios.log
	@if $(call KIT_UPDATE_LAYER_RC,$(KIT_UPDATE_SWAPPED)/setRC.tcl) > $(KIT_UPDATE_SWAPPED)/layer_rc.log 2>&1; then \
	    echo "kit-update-probe-fails: the RC check passed swapped factors"; exit 1; fi
	@grep "^FAIL" $(KIT_UPDATE_SWAPPED)/layer_rc.log
	@for layer in Metal1 Metal2 Metal3 Metal4 Metal5 signal clock; do \
	    grep -q "^FAIL: $$layer capacitance changes by x1.0500, expected x1.1000" $(KIT_UPDATE_SWAPPED)/layer_rc.log || exit 1; \
	done
	@echo "kit-update-probe-fails: the probe and the RC check failed on every swapped layer, as they must"

# Link a netlist that holds banned cells against the kit's Liberty and each updated one
kit-update-refuses: $(KIT_UPDATE_VIEWS) tests/cases/banned_cell/hduc_antenna.v
	@mkdir -p $(KIT_UPDATE_PROBE)
	$(call KIT_UPDATE_LINK,$(KIT_UPDATE_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib,tests/cases/banned_cell/hduc_antenna.v,hduc_antenna) \
	    > $(KIT_UPDATE_PROBE)/link_kit.log 2>&1 || { cat $(KIT_UPDATE_PROBE)/link_kit.log; exit 1; }
	grep "^kit_update_link" $(KIT_UPDATE_PROBE)/link_kit.log
	@for corner in $(KIT_UPDATE_CORNERS); do \
	    log=$(KIT_UPDATE_PROBE)/link_$$corner.log; \
	    if $(call KIT_UPDATE_LINK,$(KIT_UPDATE)/sg13g2_stdcell_$$corner.lib,tests/cases/banned_cell/hduc_antenna.v,hduc_antenna) \
	        > $$log 2>&1; then echo "kit-update-refuses: the $$corner Liberty linked banned cells"; exit 1; fi; \
	    grep -E "ORD-2011|^FAIL|cells in" $$log; \
	    grep -q "^FAIL: instance u_flags.none has no Liberty cell sg13g2_nor3_1" $$log || exit 1; \
	    grep -q "^FAIL: instance u_hold/first_delay has no Liberty cell sg13g2_dlygate4sd3_1" $$log || exit 1; \
	done
	@echo "kit-update-refuses: every updated Liberty refused the banned cells, which the kit's linked"

# Banned cells in netlists, the signed-off ones unless named
NETLISTS ?= build/signoff/hduc_antenna/layout/final.v build/signoff/hduc_top/layout/final.v
banned-cells:
	BANNED_CELLS="$(KIT_UPDATE_BANNED)" tclsh scripts/check_banned_cells.tcl $(NETLISTS)

# Show that the check fails on banned cells and on missing, empty and cell-free netlists
banned-cells-fails:
	@mkdir -p $(KIT_UPDATE)
	@if BANNED_CELLS="$(KIT_UPDATE_BANNED)" tclsh scripts/check_banned_cells.tcl $(addprefix tests/cases/banned_cell/,hduc_antenna.v no_cells.v empty.v missing.v) \
	    > $(KIT_UPDATE)/banned_cells_fails.log 2>&1; then \
	    echo "banned-cells-fails: the check passed the bad netlists"; exit 1; fi
	@grep "^FAIL" $(KIT_UPDATE)/banned_cells_fails.log
	@grep -q "^FAIL: tests/cases/banned_cell/hduc_antenna.v: instance .u_flags.none in module hduc_antenna is the banned cell sg13g2_nor3_1" $(KIT_UPDATE)/banned_cells_fails.log
	@grep -q "^FAIL: tests/cases/banned_cell/hduc_antenna.v: instance first_delay in module hduc_hold is the banned cell sg13g2_dlygate4sd3_1" $(KIT_UPDATE)/banned_cells_fails.log
	@grep -q "^FAIL: tests/cases/banned_cell/no_cells.v holds no cell instances" $(KIT_UPDATE)/banned_cells_fails.log
	@grep -q "^FAIL: tests/cases/banned_cell/empty.v is empty" $(KIT_UPDATE)/banned_cells_fails.log
	@grep -q "^FAIL: tests/cases/banned_cell/missing.v is missing" $(KIT_UPDATE)/banned_cells_fails.log
	@echo "banned-cells-fails: the check failed on each bad netlist, as it must"

.DEFAULT_GOAL := $(KIT_UPDATE_GOAL)
