# ============================================================================
# Makefile   protocol models, reference model checks and vectors
# ============================================================================

BUILD   := $(abspath $(CURDIR)/../build/model)
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 2
RFLAGS  := --threads $(THREADS) --value-type int16_t --deadlock-detection stuttering

# ----------------------------------------------------------------------------
# Message model configurations
# ----------------------------------------------------------------------------
# Both directions with lanes and errors together do not finish in five
# minutes, so the message model is checked in six cut-down configurations.
LINK_CONFIGS := retry_nb retry_sb retry_both lanes_nb lanes_sb lanes_errors

retry_nb_SET     := SB_DATA=0 NB_DATA=1 FRAME_ERRORS=2 LANE_FAULTS=0
retry_sb_SET     := SB_DATA=1 NB_DATA=0 FRAME_ERRORS=2 LANE_FAULTS=0
retry_both_SET   := SB_DATA=1 NB_DATA=1 FRAME_ERRORS=1 LANE_FAULTS=0
lanes_nb_SET     := SB_DATA=0 NB_DATA=1 FRAME_ERRORS=0 LANE_FAULTS=2
lanes_sb_SET     := SB_DATA=1 NB_DATA=0 FRAME_ERRORS=0 LANE_FAULTS=2
lanes_errors_SET := SB_DATA=0 NB_DATA=1 FRAME_ERRORS=1 LANE_FAULTS=1

# Known counterexamples: each of these must fail, and its trace is kept in the log
COUNTER_CONFIGS := marker_notice general_loss start_select

marker_notice_SET := SB_DATA=1 NB_DATA=1 FRAME_ERRORS=0 LANE_FAULTS=2 MARKER_NOTICE=0
general_loss_SET  := SB_DATA=0 NB_DATA=1 FRAME_ERRORS=2 LANE_FAULTS=0 GENERAL_LOSS=1
start_select_SET  := NEW_IN_START_CYCLE=1

.PHONY: model link_messages retry_pipeline counterexamples test vectors pkg_check clean
.SECONDARY:

model: link_messages retry_pipeline

link_messages: $(addprefix $(BUILD)/link_,$(addsuffix .pass,$(LINK_CONFIGS)))

retry_pipeline: $(BUILD)/retry_pipeline.pass

$(BUILD):
	mkdir -p $@

# constants are set by rewriting their lines in a copy of the model
$(BUILD)/link_%.m: link_messages.m | $(BUILD)
	cp $< $@
	for setting in $($*_SET); do \
	  sed -i -E "s/^  ($${setting%=*} +): [0-9]+;/  \1: $${setting#*=};/" $@; \
	done

$(BUILD)/retry_pipeline.m: retry_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/counter_marker_notice.m $(BUILD)/counter_general_loss.m: $(BUILD)/counter_%.m: link_messages.m | $(BUILD)
	cp $< $@
	for setting in $($*_SET); do \
	  sed -i -E "s/^  ($${setting%=*} +): [0-9]+;/  \1: $${setting#*=};/" $@; \
	done

$(BUILD)/counter_start_select.m: retry_pipeline.m | $(BUILD)
	cp $< $@
	sed -i -E "s/^  (NEW_IN_START_CYCLE +): [0-9]+;/  \1: 1;/" $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RFLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run passes only when the verifier exits 0 and reports no error
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout 300 $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states,|error\(s\) found|No error found" $(BUILD)/$*.log | sed "s/^/  $* /"; \
	echo "  $* took $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "FAIL $* (see $(BUILD)/$*.log)"; rm -f $@; exit 1; \
	fi; \
	touch $@

counterexamples: $(addprefix $(BUILD)/counter_,$(addsuffix .verifier,$(COUNTER_CONFIGS)))
	@for name in $(COUNTER_CONFIGS); do \
	  timeout 300 $(BUILD)/counter_$$name.verifier > $(BUILD)/counter_$$name.log 2>&1; \
	  if grep -q "No error found" $(BUILD)/counter_$$name.log; then \
	    echo "FAIL counterexample $$name no longer found"; exit 1; \
	  fi; \
	  echo "counterexample $$name: $$(grep -m1 -E 'violated|failed' $(BUILD)/counter_$$name.log | sed 's/^[[:space:]]*//')"; \
	done

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
test:
	python3 test_kudu_ref.py

vectors:
	python3 gen_vectors.py

pkg_check: | $(BUILD)
	verilator --binary --timing -Wall -Wno-fatal -j $(THREADS) --top-module pkg_check \
	  -Mdir $(BUILD)/obj_pkg_check ../rtl/common/kudu_pkg.sv pkg_check.sv > $(BUILD)/pkg_check_build.log 2>&1
	cd .. && $(BUILD)/obj_pkg_check/Vpkg_check

clean:
	rm -rf $(BUILD)/link_* $(BUILD)/retry_pipeline* $(BUILD)/counter_* $(BUILD)/obj_pkg_check
