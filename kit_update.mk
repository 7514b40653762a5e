# Kit update

# Keep the default goal of the including Makefile, wherever the include stands
KIT_UPDATE_GOAL := $(.DEFAULT_GOAL)

KIT_UPDATE := build/kit_update
KIT_UPDATE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_UPDATE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_UPDATE_BANNED := sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_mux4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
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
    KIT_UPDATE_CORNERS="$(KIT_UPDATE_CORNERS)" KIT_UPDATE_TECH_LEF=$(KIT_UPDATE_TECH_LEF) \
    KIT_UPDATE_LIBERTY="$(KIT_UPDATE_LIBERTY)" KIT_UPDATE_SETRC=$(KIT_UPDATE_SETRC) KIT_UPDATE_RULES=$(KIT_UPDATE_RULES) \
    tclsh scripts/kit_update.tcl

.PHONY: kit-update kit-update-inputs

kit-update: $(KIT_UPDATE_VIEWS)

# Write a stamp of the script, the kit files and the settings, and touch it only when they change
# The views then follow the content of their inputs, not their dates.
$(KIT_UPDATE)/kit_update.stamp: scripts/kit_update.tcl kit-update-inputs
	@mkdir -p $(@D)
	@for source in $(KIT_UPDATE_SOURCES); do \
	    test -s $$source || { echo "kit-update: FAIL: kit file $$source is missing or empty"; exit 1; }; \
	done
	@{ sha256sum scripts/kit_update.tcl $(KIT_UPDATE_SOURCES); \
	    echo "banned $(KIT_UPDATE_BANNED)"; echo "factors $(KIT_UPDATE_FACTORS)"; echo "corners $(KIT_UPDATE_CORNERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

$(KIT_UPDATE_VIEWS) &: $(KIT_UPDATE)/kit_update.stamp
	$(call KIT_UPDATE_RUN,$(KIT_UPDATE),$(KIT_UPDATE_FACTORS)) > $(KIT_UPDATE)/kit_update.log 2>&1 \
	    || { cat $(KIT_UPDATE)/kit_update.log; exit 1; }
	grep -E "removed|scaled|x1" $(KIT_UPDATE)/kit_update.log

.DEFAULT_GOAL := $(KIT_UPDATE_GOAL)
