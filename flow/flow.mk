# ============================================================================
# flow.mk   ORFS runs of the quad and the top level
# ============================================================================

KUDU_FLOW_MK  := $(abspath $(lastword $(MAKEFILE_LIST)))
KUDU_FLOW_DIR := $(patsubst %/,%,$(dir $(KUDU_FLOW_MK)))
KUDU_ROOT     := $(abspath $(KUDU_FLOW_DIR)/..)
KUDU_BUILD    := $(KUDU_ROOT)/build/flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# make -f ORFS for one level: $(call orfs,LEVEL)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(KUDU_FLOW_DIR)/$(1)/config.mk \
         WORK_HOME=$(KUDU_BUILD)/$(1) \
         NUM_CORES=$(FLOW_THREADS) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)'

QUAD_RESULTS  := $(KUDU_BUILD)/kudu_quad/results/asap7/kudu_quad/base
QUAD_ABSTRACT := $(KUDU_BUILD)/kudu_quad/abstract
TOP_RESULTS   := $(KUDU_BUILD)/kudu_llr/results/asap7/kudu_llr/base

.PHONY: flow-libs quad-synth quad-floorplan quad-place quad-cts quad-abstract quad-depths \
        quad-report quad-check quad-image top-synth top-floorplan top-place top-report top-check top-image flow-clean

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

flow-libs:
	tclsh $(KUDU_FLOW_DIR)/common/macro_libs.tcl $(FLOW_HOME)/platforms/asap7 $(KUDU_BUILD)/lib

# ----------------------------------------------------------------------------
# Quad
# ----------------------------------------------------------------------------

quad-synth:
	$(call orfs,kudu_quad) synth

quad-floorplan:
	$(call orfs,kudu_quad) floorplan

quad-place:
	$(call orfs,kudu_quad) place

quad-cts:
	$(call orfs,kudu_quad) cts

# First synthesis at each elastic depth, each in a variant of its own.
quad-depths:
	for depth in 6 8 10 12; do \
	  $(call orfs,kudu_quad) FLOW_VARIANT=depth$$depth ELASTIC_DEPTH=$$depth synth || exit 1; \
	done

# Timing views of the placed quad, one session for each corner. Run after
# quad-place; the quad is not rebuilt from here.
quad-abstract:
	for corner in slow typical fast; do \
	  KUDU_ABSTRACT_DIR=$(QUAD_ABSTRACT) KUDU_ABSTRACT_SDC=$(KUDU_ROOT)/constraints/kudu_quad_func.sdc \
	    $(call orfs,kudu_quad) CORNERS=$$corner RUN_SCRIPT=$(KUDU_FLOW_DIR)/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	yosys -q -p "read_liberty -lib $(QUAD_ABSTRACT)/kudu_quad_slow.lib; \
	  write_verilog -blackboxes $(QUAD_ABSTRACT)/kudu_quad_stub.v"

quad-report:
	$(call orfs,kudu_quad) RUN_SCRIPT=$(KUDU_FLOW_DIR)/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place run

quad-check:
	$(call orfs,kudu_quad) RUN_SCRIPT=$(KUDU_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan run

# Small picture of a placed level: $(call layout_image,LEVEL,RESULTS)
layout_image = KUDU_IMAGE_DB=$(2)/3_place.odb KUDU_IMAGE_BOXES=$(KUDU_BUILD)/$(1)/place.boxes \
                 openroad -no_splash -exit $(KUDU_FLOW_DIR)/common/layout_image.tcl && \
               python3 $(KUDU_FLOW_DIR)/common/layout_image.py $(KUDU_BUILD)/$(1)/place.boxes \
                 $(KUDU_ROOT)/runs/img/$(1)_place.png 1200

quad-image:
	$(call layout_image,kudu_quad,$(QUAD_RESULTS))

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

QUAD_VIEWS := $(QUAD_ABSTRACT)/kudu_quad.lef $(QUAD_ABSTRACT)/kudu_quad_slow.lib \
              $(QUAD_ABSTRACT)/kudu_quad_fast.lib $(QUAD_ABSTRACT)/kudu_quad_stub.v

$(QUAD_VIEWS):
	@echo "flow: $@ is missing; run quad-place and quad-abstract first" && exit 1

top-synth: flow-libs $(QUAD_VIEWS)
	$(call orfs,kudu_llr) synth

top-floorplan: flow-libs $(QUAD_VIEWS)
	$(call orfs,kudu_llr) floorplan

top-place: flow-libs $(QUAD_VIEWS)
	$(call orfs,kudu_llr) place

top-report:
	$(call orfs,kudu_llr) RUN_SCRIPT=$(KUDU_FLOW_DIR)/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place run

top-image:
	$(call layout_image,kudu_llr,$(TOP_RESULTS))

top-check:
	$(call orfs,kudu_llr) RUN_SCRIPT=$(KUDU_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan run

flow-clean:
	rm -rf $(KUDU_BUILD)
