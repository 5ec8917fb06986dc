# ============================================================================
# Makefile   build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
NUM_CORES  ?= 6
export TMPDIR := /tmp

.PHONY: all ci bench bench-cases model model-test lint signoff-function early quad-gate

all: ci

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function at both levels with the directed cases, the quad through placement
# with its gate and floorplan checks, and each level's constraints judged early.
ci: lint model-test signoff-function bench-cases bench-quad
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

# directed cases of tb/cases.txt, outside the sign-off runs
bench-cases:
	tb/run_bench.sh --cases

model:
	$(MAKE) -C model model

model-test:
	python3 model/test_kudu_ref.py

# kudu_quad alone at ELASTIC_DEPTH 6, its runs in tb/quad/cases.txt
.PHONY: bench-quad
bench-quad:
	tb/run_bench.sh --quad

# Mutants and coverage run at both levels since the RTL freeze. The two
# levels run side by side, each on half the machine.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
FUNCTION_JOBS   ?= 7

signoff-function:
	@mkdir -p build/signoff; \
	signoff run signoff/kudu_quad.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) \
	  --out build/signoff/kudu_quad.function > build/kudu_quad.function.log 2>&1 & quad=$$!; \
	signoff run signoff/kudu_llr.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) \
	  --out build/signoff/kudu_llr.function > build/kudu_llr.function.log 2>&1 & top=$$!; \
	wait $$quad; quad_status=$$?; wait $$top; top_status=$$?; \
	cat build/kudu_quad.function.log build/kudu_llr.function.log; \
	[ $$quad_status -eq 0 ] && [ $$top_status -eq 0 ]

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

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------

.PHONY: own-checks own-flat-timing own-clock-tree own-clock-current own-gray-skew own-area own-scan-shift own-reset-sim own-ir-cells

OWN_OUT     := $(CURDIR)/build/own_checks
OWN_SIGNOFF := $(CURDIR)/build/signoff
OWN_FLOW    := $(CURDIR)/build/flow
OWN_CHECKS  := own-flat-timing own-clock-tree own-clock-current own-gray-skew own-area own-scan-shift own-reset-sim own-ir-cells

# The databases that sign-off reads (both levels with their hold ECO, the
# top also with its V1 repair, threshold swaps and slew repair), with sign-off's own extraction after a whole
# run and the flow's otherwise. PVT in a parasitics path becomes SS or FF,
# CORNER slow or fast.
OWN_TOP_RESULTS  := $(OWN_FLOW)/kudu_llr/results/asap7/kudu_llr/slew
OWN_QUAD_RESULTS := $(OWN_FLOW)/kudu_quad/results/asap7/kudu_quad/eco
own_spef = $(if $(wildcard $(OWN_SIGNOFF)/$(1)/parasitics/SS.spef),$(OWN_SIGNOFF)/$(1)/parasitics/PVT.spef,$(2)/6_final.spef)

OWN_TOP_NETLIST  ?= $(OWN_TOP_RESULTS)/6_final.v
OWN_QUAD_NETLIST ?= $(OWN_QUAD_RESULTS)/6_final.v
OWN_TOP_SPEF     ?= $(call own_spef,kudu_llr,$(OWN_TOP_RESULTS))
OWN_QUAD_SPEF    ?= $(call own_spef,kudu_quad,$(OWN_QUAD_RESULTS))
OWN_TOP_DB       ?= $(OWN_TOP_RESULTS)/6_final.odb
OWN_QUAD_DB      ?= $(OWN_QUAD_RESULTS)/6_final.odb
OWN_TOP_CHAINS   ?= $(OWN_TOP_RESULTS)/scan_chains.txt
OWN_QUAD_CHAINS  ?= $(OWN_QUAD_RESULTS)/scan_chains.txt

export FLOW_HOME
own_env = KUDU_OWN_OUT=$(OWN_OUT) \
          KUDU_TOP_NETLIST=$(OWN_TOP_NETLIST) KUDU_QUAD_NETLIST=$(OWN_QUAD_NETLIST) \
          KUDU_TOP_SPEF=$(OWN_TOP_SPEF) KUDU_QUAD_SPEF=$(OWN_QUAD_SPEF) \
          KUDU_TOP_CHAINS=$(OWN_TOP_CHAINS) KUDU_QUAD_CHAINS=$(OWN_QUAD_CHAINS)

# Flat sessions, one for each corner: $(call own_sta,SCRIPT)
own_sta = status=0; \
          for corner in slow fast; do \
            $(own_env) KUDU_CORNER=$$corner \
              sta -no_init -no_splash -threads 2 -exit scripts/$(1) > $(OWN_OUT)/$(basename $(1))_$$corner.log 2>&1; \
            result=$$?; grep "^own_" $(OWN_OUT)/$(basename $(1))_$$corner.log; \
            [ $$result -eq 0 ] || status=1; \
          done; \
          exit $$status

# Every check runs, and the target fails if one of them failed.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

own-flat-timing:
	@mkdir -p $(OWN_OUT)
	@$(call own_sta,own_flat_timing.tcl)

own-clock-tree:
	@mkdir -p $(OWN_OUT)
	@$(call own_sta,own_clock_tree.tcl)

# Average current density on the top's clock trunk, branch and register
# clock root nets and on the quad's core_clk root and branch nets, from each
# routed database and its parasitics at FF. Both levels run, and the target
# fails if either fails.
OWN_CURRENT_DB        ?= $(OWN_TOP_DB)
OWN_CURRENT_SPEF      ?= $(subst PVT,FF,$(OWN_TOP_SPEF))
OWN_CURRENT_QUAD_DB   ?= $(OWN_QUAD_DB)
OWN_CURRENT_QUAD_SPEF ?= $(subst PVT,FF,$(OWN_QUAD_SPEF))

.PHONY: own-clock-current-top own-clock-current-quad

own-clock-current:
	@status=0; \
	for level in top quad; do \
	  $(MAKE) --no-print-directory own-clock-current-$$level || status=1; \
	done; \
	exit $$status

own-clock-current-top:
	@mkdir -p $(OWN_OUT)
	@openroad -python -no_splash -threads 2 -exit scripts/own_clock_current.py \
	  --db $(OWN_CURRENT_DB) --spef $(OWN_CURRENT_SPEF) --sdc constraints/kudu_llr_func.sdc \
	  --quad-lib $(QUAD_ABSTRACT)/kudu_quad_fast.lib --macro-libs $(OWN_FLOW)/lib \
	  --table $(OWN_OUT)/clock_current.txt > $(OWN_OUT)/own_clock_current.log 2>&1; \
	result=$$?; grep "^own_" $(OWN_OUT)/own_clock_current.log; exit $$result

own-clock-current-quad:
	@mkdir -p $(OWN_OUT)
	@openroad -python -no_splash -threads 2 -exit scripts/own_clock_current.py --level quad \
	  --db $(OWN_CURRENT_QUAD_DB) --spef $(OWN_CURRENT_QUAD_SPEF) --sdc constraints/kudu_quad_func.sdc \
	  --table $(OWN_OUT)/clock_current_quad.txt > $(OWN_OUT)/own_clock_current_quad.log 2>&1; \
	result=$$?; grep "^own_" $(OWN_OUT)/own_clock_current_quad.log; exit $$result

# The Gray buses are read from the flow's final views, which sign-off reads
# and the hand-off sets copy: one session for each corner, then one table of
# both. OWN_GRAY_DELAY_LIMIT and OWN_GRAY_SPREAD_LIMIT can lower a limit.
OWN_GRAY_TOP_NETLIST  ?= $(TOP_FINAL)/6_final.v
OWN_GRAY_TOP_SPEF     ?= $(TOP_FINAL)/6_final.spef
OWN_GRAY_QUAD_NETLIST ?= $(QUAD_ECO)/6_final.v
OWN_GRAY_QUAD_SPEF    ?= $(QUAD_ECO)/6_final.spef
OWN_GRAY_TABLE        ?= $(OWN_OUT)/gray_skew.txt
OWN_GRAY_DELAY_LIMIT  ?=
OWN_GRAY_SPREAD_LIMIT ?=

own_gray_env = KUDU_OWN_OUT=$(OWN_OUT) KUDU_GRAY_TABLE=$(OWN_GRAY_TABLE) \
               KUDU_TOP_NETLIST=$(OWN_GRAY_TOP_NETLIST) KUDU_TOP_SPEF=$(OWN_GRAY_TOP_SPEF) \
               KUDU_QUAD_NETLIST=$(OWN_GRAY_QUAD_NETLIST) KUDU_QUAD_SPEF=$(OWN_GRAY_QUAD_SPEF) \
               KUDU_GRAY_DELAY_LIMIT=$(OWN_GRAY_DELAY_LIMIT) KUDU_GRAY_SPREAD_LIMIT=$(OWN_GRAY_SPREAD_LIMIT)

own-gray-skew:
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_GRAY_TABLE) $(OWN_OUT)/gray_skew_slow.txt $(OWN_OUT)/gray_skew_fast.txt
	@status=0; \
	for corner in slow fast; do \
	  $(own_gray_env) KUDU_CORNER=$$corner \
	    sta -no_init -no_splash -threads 2 -exit scripts/own_gray_skew.tcl > $(OWN_OUT)/own_gray_skew_$$corner.log 2>&1 || status=1; \
	  grep "^own_" $(OWN_OUT)/own_gray_skew_$$corner.log; \
	done; \
	$(own_gray_env) KUDU_CORNER=both tclsh scripts/own_gray_skew.tcl || status=1; \
	exit $$status

own-area:
	@mkdir -p $(OWN_OUT)
	@status=0; \
	for level in quad top; do \
	  db=$(OWN_QUAD_DB); [ $$level = quad ] || db=$(OWN_TOP_DB); \
	  KUDU_DB=$$db openroad -no_splash -threads 2 -exit scripts/own_area.tcl > $(OWN_OUT)/own_area_$$level.log 2>&1; \
	  result=$$?; grep "^own_" $(OWN_OUT)/own_area_$$level.log; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status

own-scan-shift:
	@mkdir -p $(OWN_OUT)
	@$(own_env) tclsh scripts/own_scan_shift.tcl > $(OWN_OUT)/own_scan_shift.log 2>&1; \
	result=$$?; grep "^own_\|^kudu_scan_tb: chain" $(OWN_OUT)/own_scan_shift.log; exit $$result

# The top's share of the static drop at its own cells, from the sign-off
# run's voltage files, which draw each quad's power at one node of its pin.
OWN_IR_FOLDER    ?= $(OWN_SIGNOFF)/kudu_llr/ir
OWN_IR_HARDENED  ?= u_quad_0,u_quad_1,u_quad_2,u_quad_3
OWN_IR_LIMIT     ?= 2.0

own-ir-cells:
	@python3 scripts/own_ir_cells.py $(OWN_IR_FOLDER) $(OWN_IR_LIMIT) $(OWN_IR_HARDENED)

own-reset-sim:
	@mkdir -p $(OWN_OUT)
	@$(own_env) tclsh scripts/own_reset_sim.tcl > $(OWN_OUT)/own_reset_sim.log 2>&1; \
	result=$$?; grep "^own_\|^kudu_reset_tb" $(OWN_OUT)/own_reset_sim.log; exit $$result

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Every level from synthesis to GDS, its views and hand-off set, the sign-off
# command on the quad and then the top, and the project's own checks. Each
# step runs even when an earlier verdict failed, so one pass shows every miss;
# the target fails if any of them did.
.PHONY: signoff

signoff:
	@status=0; \
	$(MAKE) --no-print-directory flow-libs quad-final quad-eco quad-views quad-handoff || exit 1; \
	signoff run signoff/kudu_quad.toml --out build/signoff/kudu_quad || status=1; \
	$(MAKE) --no-print-directory top-final || exit 1; \
	$(MAKE) --no-print-directory top-eco || status=1; \
	$(MAKE) --no-print-directory top-drc-repair || status=1; \
	test -s $(TOP_DRC_RESULTS)/6_final.odb || exit 1; \
	$(MAKE) --no-print-directory top-vt || status=1; \
	test -s $(TOP_VT_RESULTS)/6_final.odb || exit 1; \
	$(MAKE) --no-print-directory top-slew || status=1; \
	test -s $(TOP_FINAL)/6_final.odb || exit 1; \
	$(MAKE) --no-print-directory top-handoff || exit 1; \
	signoff run signoff/kudu_llr.toml --out build/signoff/kudu_llr || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
