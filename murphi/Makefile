MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(MODEL_DIR)/../build/murphi

RUMUR := rumur
RUMUR_FLAGS := --threads 4
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# CONFIGURATIONS
CHECKS := protocol_single protocol_dual pipeline

protocol_single_MODEL := dtu_protocol
protocol_single_SET := SLICES=1
protocol_dual_MODEL := dtu_protocol
protocol_dual_SET := VALUES=1 BEATS=1
pipeline_MODEL := dtu_pipeline
pipeline_SET :=

# BROKEN VARIANTS
FAULTS := protocol_fill_unheld protocol_stale_walk protocol_double_way \
          protocol_command_in_miss protocol_way_kept protocol_early_flush \
          pipeline_macro_only pipeline_no_bypass pipeline_early_victim \
          pipeline_unmapped_forward

protocol_fill_unheld_MODEL := dtu_protocol
protocol_fill_unheld_SET := SLICES=1 FAULT=1
protocol_stale_walk_MODEL := dtu_protocol
protocol_stale_walk_SET := SLICES=1 FAULT=2
protocol_double_way_MODEL := dtu_protocol
protocol_double_way_SET := VALUES=1 BEATS=1 FAULT=3
protocol_command_in_miss_MODEL := dtu_protocol
protocol_command_in_miss_SET := SLICES=1 FAULT=4
protocol_way_kept_MODEL := dtu_protocol
protocol_way_kept_SET := SLICES=1 FAULT=5
protocol_early_flush_MODEL := dtu_protocol
protocol_early_flush_SET := SLICES=1 FAULT=6
pipeline_macro_only_MODEL := dtu_pipeline
pipeline_macro_only_SET := FAULT=1
pipeline_no_bypass_MODEL := dtu_pipeline
pipeline_no_bypass_SET := FAULT=2
pipeline_early_victim_MODEL := dtu_pipeline
pipeline_early_victim_SET := FAULT=3
pipeline_unmapped_forward_MODEL := dtu_pipeline
pipeline_unmapped_forward_SET := FAULT=4

set_constants = sed -e '' $(foreach c,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(c))):\) *[0-9]*;/\1 $(word 2,$(subst =, ,$(c)));/')

.PHONY: model model-faults clean $(CHECKS) $(FAULTS)
.SECONDARY:
.SECONDEXPANSION:

model: $(CHECKS)

model-faults: $(FAULTS)

# GENERATE AND COMPILE
$(BUILD_DIR)/%.m: $(MODEL_DIR)/$$($$*_MODEL).m $(MODEL_DIR)/Makefile
	mkdir -p $(BUILD_DIR)
	$(call set_constants,$($*_SET)) $(MODEL_DIR)/$($*_MODEL).m > $@

$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD_DIR)/%.exe: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN
# A check passes only on a complete search with no error, deadlock or time-out.
$(CHECKS): %: $(BUILD_DIR)/%.exe
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -v 'states explored in' $(BUILD_DIR)/$*.log | tail -n 8; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD_DIR)/$*.log; then \
	  echo "FAIL $* (exit $$status)"; exit 1; \
	fi; \
	echo "PASS $*"

# A broken variant passes when the search ends in an error within the time limit.
$(FAULTS): %: $(BUILD_DIR)/%.exe
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E 'error|failed|deadlock|liveness' $(BUILD_DIR)/$*.log | grep -v 'states explored in' | head -n 3; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || grep -q 'No error found' $(BUILD_DIR)/$*.log; then \
	  echo "FAIL $* was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "PASS $* caught"

clean:
	rm -rf $(BUILD_DIR)
