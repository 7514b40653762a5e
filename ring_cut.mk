# Ring cut and model self-test

# Keep the default goal of the including Makefile, wherever the include stands
RING_CUT_GOAL := $(.DEFAULT_GOAL)

BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SOURCES = $(sort $(wildcard rtl/common/*.v) $(wildcard rtl/antenna/*.v) $(wildcard rtl/top/*.v)) \
    tb/models/sg13g2_slgcp_1.v $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tb/hduc_model.sv tb/hduc_tb.sv
RING_CUT_OLD_NODE := tests/cases/ring_node_unframed.v
RING_CUT_DIR = $(CHECKS_BUILD)/ring_cut_unframed
MODEL_CHECK_DIR = $(CHECKS_BUILD)/model_check
MODEL_FAULT := tests/cases/model_unframed.patch
MODEL_FAULT_DIR = $(CHECKS_BUILD)/model_unframed

# Write a file list, failing on a missing file: $(1) list, $(2) files
define write_file_list
	@mkdir -p $(dir $(1))
	@for file in $(2); do \
	    if [ ! -f $$file ]; then echo "FAIL: $$file is missing"; exit 1; fi; \
	done
	@printf '%s\n' $(abspath $(2)) > $(1)
endef

.PHONY: ring-cut-fails model-check model-check-fails

# Show that the ring_cut run fails on the ring node before the framing fix
# A cut at the A word of the PART_STATUS read makes the old node write its D word 0x0001 as an address, and
# the next header as data, so FREQ_HI[0] of the live chain 0 reads back 0x1430.
ring-cut-fails:
	$(call write_file_list,$(RING_CUT_DIR)/files.f,$(subst rtl/top/hduc_ring_node.v,$(RING_CUT_OLD_NODE),$(BENCH_SOURCES)))
	@grep -q "$(RING_CUT_OLD_NODE)" $(RING_CUT_DIR)/files.f || { echo "FAIL: the old ring node is not in the list"; exit 1; }
	@echo "ring-cut-fails: running ring_cut on $(RING_CUT_OLD_NODE), log in $(RING_CUT_DIR)/simulation.log"
	@$(call SIMULATE_BENCH,hduc_tb,$(RING_CUT_DIR)/files.f,+test=ring_cut) > $(RING_CUT_DIR)/simulation.log 2>&1; \
	    echo "ring-cut-fails: the simulator exited with $$?"
	@grep -m 1 "^ERROR" $(RING_CUT_DIR)/simulation.log || true
	@grep -E "^BENCH (PASS|FAIL)" $(RING_CUT_DIR)/simulation.log || { echo "ring-cut-fails: the run ended without a verdict"; exit 1; }
	@grep -m 1 "read 0x0001 returned 0x1430, expected 0x1400" $(RING_CUT_DIR)/simulation.log \
	    || { echo "ring-cut-fails: FREQ_HI[0] was not retuned to 0x1430"; exit 1; }
	@grep -q "^BENCH FAIL" $(RING_CUT_DIR)/simulation.log || { echo "ring-cut-fails: the run passed the old node"; exit 1; }
	@echo "ring-cut-fails: ring_cut failed on the old ring node, as it must"

# Model self-test
model-check:
	$(call write_file_list,$(MODEL_CHECK_DIR)/files.f,tb/hduc_model.sv tb/hduc_model_check.sv)
	@echo "model-check: running the model self-test, log in $(MODEL_CHECK_DIR)/simulation.log"
	@$(call SIMULATE_BENCH,hduc_model_check,$(MODEL_CHECK_DIR)/files.f,) > $(MODEL_CHECK_DIR)/simulation.log 2>&1 \
	    || { tail -20 $(MODEL_CHECK_DIR)/simulation.log; echo "model-check: FAIL, the simulator exited with an error"; exit 1; }
	@grep -E "^(MISMATCH|MODEL)" $(MODEL_CHECK_DIR)/simulation.log || true
	@grep -q "^MODEL PASS$$" $(MODEL_CHECK_DIR)/simulation.log || { echo "model-check: FAIL"; exit 1; }
	@echo "model-check: PASS"

# Show that the self-test fails on a model that frames ring words from the first one after a ring reset
model-check-fails:
	@mkdir -p $(MODEL_FAULT_DIR)
	@patch -s -o - tb/hduc_model.sv $(MODEL_FAULT) > $(MODEL_FAULT_DIR)/hduc_model.sv \
	    || { echo "model-check-fails: $(MODEL_FAULT) does not apply to tb/hduc_model.sv"; exit 1; }
	$(call write_file_list,$(MODEL_FAULT_DIR)/files.f,$(MODEL_FAULT_DIR)/hduc_model.sv tb/hduc_model_check.sv)
	@echo "model-check-fails: running the model self-test on $(MODEL_FAULT), log in $(MODEL_FAULT_DIR)/simulation.log"
	@$(call SIMULATE_BENCH,hduc_model_check,$(MODEL_FAULT_DIR)/files.f,) > $(MODEL_FAULT_DIR)/simulation.log 2>&1; \
	    echo "model-check-fails: the simulator exited with $$?"
	@grep -E "^(MISMATCH|MODEL)" $(MODEL_FAULT_DIR)/simulation.log || true
	@grep -q "^MISMATCH word 0 after the ring reset: got 0, expected -2$$" $(MODEL_FAULT_DIR)/simulation.log \
	    || { echo "model-check-fails: the self-test did not find the framing fault"; exit 1; }
	@grep -q "^MODEL FAIL" $(MODEL_FAULT_DIR)/simulation.log || { echo "model-check-fails: the self-test passed"; exit 1; }
	@echo "model-check-fails: the model self-test failed on the framing fault, as it must"

.DEFAULT_GOAL := $(RING_CUT_GOAL)
