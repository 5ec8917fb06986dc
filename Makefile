# ============================================================================
# Makefile   build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
NUM_CORES  ?= 6
export TMPDIR := /tmp

.PHONY: all ci bench model model-test lint signoff-function early quad-gate

all: ci

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function at both levels, the quad through placement with its gate and
# floorplan checks, and each level's constraints judged early.
ci: lint model-test signoff-function
	$(MAKE) quad-place
	$(MAKE) quad-gate
	$(MAKE) quad-check
	$(MAKE) quad-abstract
	$(MAKE) top-synth
	$(MAKE) early

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module kudu_llr \
	  -Irtl/common rtl/common/kudu_pkg.sv rtl/quad/kudu_quad_pkg.sv \
	  $(filter-out rtl/common/kudu_pkg.sv rtl/quad/kudu_quad_pkg.sv,$(wildcard rtl/common/*.sv rtl/quad/*.sv rtl/top/*.sv)) \
	  rtl/models/*.sv

bench:
	tb/run_bench.sh

model:
	$(MAKE) -C model model

model-test:
	python3 model/test_kudu_ref.py

signoff-function:
	signoff run signoff/kudu_quad.toml --only lock,design,bench -j 8 --out build/signoff/kudu_quad.function
	signoff run signoff/kudu_llr.toml --only lock,design,bench -j 8 --out build/signoff/kudu_llr.function

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Flow gate and early constraint checks
# ----------------------------------------------------------------------------

quad-gate:
	KUDU_GATE_SDC=$(CURDIR)/constraints/kudu_quad_func.sdc \
	  $(call orfs,kudu_quad) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_place run

early:
	signoff run signoff/kudu_quad.toml --early $(QUAD_RESULTS)/3_place.odb --out build/signoff/kudu_quad.early
	signoff run signoff/kudu_llr.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/kudu_llr.early
