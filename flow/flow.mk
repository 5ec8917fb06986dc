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
# The signed-off quad is the routed one with its shift-mode hold ECO.
QUAD_ECO      := $(KUDU_BUILD)/kudu_quad/results/asap7/kudu_quad/eco
QUAD_ABSTRACT := $(KUDU_BUILD)/kudu_quad/abstract
TOP_RESULTS   := $(KUDU_BUILD)/kudu_llr/results/asap7/kudu_llr/base
# The signed-off top is the routed one with its hold ECO, V1 repair,
# threshold swaps and slew repair.
TOP_FINAL_VARIANT := slew
TOP_FINAL     := $(KUDU_BUILD)/kudu_llr/results/asap7/kudu_llr/$(TOP_FINAL_VARIANT)

.PHONY: flow-libs quad-synth quad-floorplan quad-place quad-cts quad-abstract quad-depths \
        quad-report quad-check quad-image top-synth top-floorplan top-place top-report top-check top-image \
        top-cts top-judge top-tree-views top-clock-groups top-route top-final top-handoff top-final-image flow-clean

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

flow-libs:
	tclsh $(KUDU_FLOW_DIR)/common/macro_libs.tcl $(FLOW_HOME)/platforms/asap7 $(KUDU_BUILD)/lib

# ----------------------------------------------------------------------------
# Hand-off SDCs
# ----------------------------------------------------------------------------

# Each mode's committed SDC is written out for each corner as a file that
# stands alone, on the netlist and SPEF of the hand-off set:
# $(call handoff_sdc,LEVEL,FOLDER,NETLIST,SPEF,MACRO LIBERTY with CORNER)
HANDOFF_LOGS    := $(KUDU_ROOT)/build/handoff/logs
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

handoff_session = KUDU_LEVEL=$(1) KUDU_MODE=$$mode KUDU_CORNER=$$corner \
                    KUDU_NETLIST=$(2)/$(3) KUDU_SPEF=$(2)/$(4) KUDU_LIBERTY="$(subst CORNER,$$corner,$(5))" \
                    KUDU_SDC=$(2)/$(1)_$${mode}_$$corner.sdc KUDU_GATE_LIBERTY=$(HANDOFF_LIBERTY) FLOW_HOME=$(FLOW_HOME)
handoff_sdc = mkdir -p $(HANDOFF_LOGS); \
              for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
                $(handoff_session) sta -no_init -no_splash -exit $(KUDU_ROOT)/scripts/handoff_sdc.tcl \
                  > $(HANDOFF_LOGS)/$(1)_$${mode}_$$corner.log 2>&1; \
                result=$$?; grep "^handoff_sdc" $(HANDOFF_LOGS)/$(1)_$${mode}_$$corner.log; \
                [ $$result -eq 0 ] || exit 1; \
              done; done

# OpenSTA passes no rising edge through an ICG whose test enable is held at
# 1, so in shift every gated register would be unclocked. These copies of the
# kit's sequential libraries drop the condition on the ICGs' clock arc; the
# hand-off SDC sessions read them in place of the kit's.
HANDOFF_LIBERTY := $(KUDU_ROOT)/build/handoff/liberty

handoff-liberty:
	mkdir -p $(HANDOFF_LIBERTY)
	for library in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do \
	  sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$library \
	    > $(HANDOFF_LIBERTY)/$$(basename $$library); \
	done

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

.PHONY: quad-route quad-final quad-views quad-handoff quad-image-final

quad-route:
	$(call orfs,kudu_quad) route

# Fill, extraction, final report and GDS (6_final.odb, .gds, .v, .spef)
quad-final:
	$(call orfs,kudu_quad) finish

# First synthesis at each elastic depth, each in a variant of its own.
quad-depths:
	for depth in 6 8 10 12; do \
	  $(call orfs,kudu_quad) FLOW_VARIANT=depth$$depth ELASTIC_DEPTH=$$depth synth || exit 1; \
	done

# Views of the quad for the top, one session for each corner: LEF, Liberty
# and stub, and from the routed quad also netlist and SPEF. They are written
# to a folder of their own and published by swapping the abstract link, so
# the top never reads half a set. quad-abstract takes the placed quad (CI),
# quad-views the routed one. Neither rebuilds the quad.
QUAD_VIEW_STAGE ?= 3_place
QUAD_VIEW_VARIANT ?= base
QUAD_VIEW_RESULTS := $(KUDU_BUILD)/kudu_quad/results/asap7/kudu_quad/$(QUAD_VIEW_VARIANT)
QUAD_VIEW_STORE := $(KUDU_BUILD)/kudu_quad/views
QUAD_VIEWS_LOG  ?= $(QUAD_VIEW_STORE)/published.log

quad-abstract:
	set -e; \
	stamp=$$(date -u +%Y%m%d_%H%M%S)_$(QUAD_VIEW_STAGE); \
	folder=$(QUAD_VIEW_STORE)/$$stamp; \
	mkdir -p $$folder; \
	for corner in slow typical fast; do \
	  KUDU_ABSTRACT_DIR=$$folder KUDU_VIEW_STAGE=$(QUAD_VIEW_STAGE) \
	  KUDU_ABSTRACT_SDC=$(KUDU_ROOT)/constraints/kudu_quad_func.sdc \
	    $(call orfs,kudu_quad) FLOW_VARIANT=$(QUAD_VIEW_VARIANT) CORNERS=$$corner RUN_SCRIPT=$(KUDU_FLOW_DIR)/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner run; \
	done; \
	yosys -q -p "read_liberty -lib $$folder/kudu_quad_slow.lib; \
	  write_verilog -blackboxes $$folder/kudu_quad_stub.v"; \
	if [ $(QUAD_VIEW_STAGE) = 6_final ]; then \
	  cp $(QUAD_VIEW_RESULTS)/6_final.v $$folder/kudu_quad.v; \
	  cp $(QUAD_VIEW_RESULTS)/6_final.spef $$folder/kudu_quad.spef; \
	fi; \
	if [ -d $(QUAD_ABSTRACT) ] && [ ! -L $(QUAD_ABSTRACT) ]; then \
	  mv $(QUAD_ABSTRACT) $(QUAD_VIEW_STORE)/earlier; \
	fi; \
	ln -sfn views/$$stamp $(QUAD_ABSTRACT).next; \
	mv -T $(QUAD_ABSTRACT).next $(QUAD_ABSTRACT); \
	rtl=$$(git -C $(KUDU_ROOT) status --porcelain -- rtl | wc -l); \
	echo "$$(date -u +%FT%TZ) $(QUAD_VIEW_STAGE) views/$$stamp commit $$(git -C $(KUDU_ROOT) rev-parse --short HEAD)," \
	  "$$rtl uncommitted RTL files, synthesized $$(date -u -r $(QUAD_RESULTS)/1_2_yosys.v +%FT%TZ)" \
	  >> $(QUAD_VIEWS_LOG)

quad-views:
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) quad-abstract QUAD_VIEW_STAGE=6_final QUAD_VIEW_VARIANT=eco

# Hand-off set of the routed quad
QUAD_HANDOFF := $(KUDU_ROOT)/build/handoff/kudu_quad

quad-handoff:
	rm -rf $(QUAD_HANDOFF) && mkdir -p $(QUAD_HANDOFF)
	cp $(QUAD_ECO)/6_final.gds $(QUAD_HANDOFF)/kudu_quad.gds
	cp $(QUAD_ABSTRACT)/kudu_quad.lef $(QUAD_ABSTRACT)/kudu_quad_slow.lib \
	   $(QUAD_ABSTRACT)/kudu_quad_typical.lib $(QUAD_ABSTRACT)/kudu_quad_fast.lib \
	   $(QUAD_ABSTRACT)/kudu_quad.v $(QUAD_ABSTRACT)/kudu_quad.spef $(QUAD_HANDOFF)/
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) quad-handoff-sdc
	cp $(QUAD_RESULTS)/scan_chains.txt $(QUAD_HANDOFF)/

# Shift-mode hold ECO on the routed quad, in the variant eco: delay cells
# ahead of the endpoints that miss hold in the shift mode, each within the
# functional setup slack of its endpoint at the slow corner (a session of
# its own), then the flow's own final report and GDS from the patched
# database. The base variant is only read.
# A run whose detailed route meets a pin without access point lists that
# net and stops, so a second run is made at once.
QUAD_ECO_SETUP := $(KUDU_BUILD)/kudu_quad/objects/asap7/kudu_quad/eco/setup_slack.tsv

quad_eco_setup = KUDU_ECO_BASE=$(QUAD_RESULTS) KUDU_FUNC_SDC=$(KUDU_ROOT)/constraints/kudu_quad_func.sdc \
                   KUDU_ECO_SETUP=$(QUAD_ECO_SETUP) \
                   $(call orfs,kudu_quad) FLOW_VARIANT=eco RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_quad/eco_setup.tcl \
                   RUN_LOG_NAME_STEM=6_0_setup run
quad_eco_run = KUDU_ECO_BASE=$(QUAD_RESULTS) KUDU_SHIFT_SDC=$(KUDU_ROOT)/constraints/kudu_quad_shift.sdc \
                 KUDU_ECO_SETUP=$(QUAD_ECO_SETUP) \
                 $(call orfs,kudu_quad) FLOW_VARIANT=eco RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_quad/eco_hold.tcl \
                 RUN_LOG_NAME_STEM=6_0_eco run

.PHONY: quad-eco
quad-eco: $(QUAD_RESULTS)/6_final.gds
	mkdir -p $(dir $(QUAD_ECO_SETUP))
	$(quad_eco_setup)
	$(quad_eco_run) || $(quad_eco_run)
	$(call orfs,kudu_quad) FLOW_VARIANT=eco do-6_report do-gds

# Hold ECO on the routed top, in the variant eco: the slack of every endpoint
# in each mode and corner (one session each), delay cells after the
# registers that launch hold misses and ahead of the endpoints, a new
# detailed route and the flow's final report and GDS, then the same slack
# sessions on the result. Sign-off's parasitics are read where they are
# newer than the routed top. The base variant is only read, and the home
# and base can be moved for a trial run.
TOP_ECO_HOME  ?= $(KUDU_BUILD)/kudu_llr
TOP_ECO_BASE  ?= $(TOP_RESULTS)
TOP_ECO_SPEF  ?= $(KUDU_ROOT)/build/signoff/kudu_llr/parasitics
TOP_ECO_SLACK := $(TOP_ECO_HOME)/objects/asap7/kudu_llr/eco/slack

top_eco_orfs = $(call orfs,kudu_llr) WORK_HOME=$(TOP_ECO_HOME) FLOW_VARIANT=eco

# $(call top_eco_slack,STAGE,RESULTS): each mode and corner of one database
top_eco_slack = \
  mkdir -p $(TOP_ECO_SLACK); \
  for mode in func shift; do \
    for corner in slow typical fast; do \
      case $$corner in slow) name=SS;; typical) name=TT;; fast) name=FF;; esac; \
      spef=$(TOP_ECO_SPEF)/$$name.spef; \
      [ $(1) = base ] && [ $$spef -nt $(2)/6_final.odb ] || spef=$(2)/6_final.spef; \
      KUDU_ECO_DB=$(2)/6_final.odb KUDU_ECO_SPEF=$$spef \
      KUDU_ECO_SDC=$(KUDU_ROOT)/constraints/kudu_llr_$$mode.sdc \
      KUDU_ECO_SLACK=$(TOP_ECO_SLACK)/$(1)_$${mode}_$$corner.tsv \
        $(top_eco_orfs) CORNERS=$$corner RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_llr/eco_slack.tcl \
        RUN_LOG_NAME_STEM=6_0_slack_$(1)_$${mode}_$$corner run || exit 1; \
    done; \
  done

top_eco_run = spef=$(TOP_ECO_SPEF)/FF.spef; \
  [ $$spef -nt $(TOP_ECO_BASE)/6_final.odb ] || spef=$(TOP_ECO_BASE)/6_final.spef; \
  KUDU_ECO_BASE=$(TOP_ECO_BASE) KUDU_ECO_SPEF=$$spef KUDU_ECO_SLACK_DIR=$(TOP_ECO_SLACK) \
  KUDU_ECO_SDC=$(KUDU_ROOT)/constraints/kudu_llr_func.sdc \
    $(top_eco_orfs) RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_llr/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco run

# The three steps can also run one at a time.
.PHONY: top-eco top-eco-base top-eco-cells top-eco-slack
top-eco: $(TOP_ECO_BASE)/6_final.odb
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) top-eco-base
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) top-eco-cells
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) top-eco-slack

top-eco-base:
	$(call top_eco_slack,base,$(TOP_ECO_BASE))

top-eco-cells:
	$(top_eco_run)
	$(top_eco_orfs) do-6_report do-gds

top-eco-slack:
	$(call top_eco_slack,eco,$(TOP_ECO_HOME)/results/asap7/kudu_llr/eco)
	report=$(TOP_ECO_HOME)/reports/asap7/kudu_llr/eco/eco_compare.rpt; \
	python3 $(KUDU_FLOW_DIR)/kudu_llr/eco_compare.py $(TOP_ECO_SLACK) > $$report; \
	status=$$?; cat $$report; exit $$status

# V1 corner repair on the routed top, in the variant drc, after the hold
# ECO: each V1 pair that breaks the deck's V1.S.2 is found from the
# database, and one routed net of it is routed again alone, with every other
# net held and its old cut and the positions beside the facing cut closed.
# In that route the cells whose pins hold V1 cuts (the clock gates) are
# reached on their M2 straps only, since a via on an M1 finger of such a pin
# is what makes the pair.
# The router's checker then reads the whole database around each new route,
# and a marker that the input did not have there closes its place for the
# next round, or, where it names a signal net of up to 4 pins, sends that
# net to the same scratch route and leaves the place open. A pair that keeps coming back on a cell pin of the same net
# opens that net's earlier places. Violations that the router left in the
# ECO's route are taken as markers too. The flow's final report and GDS
# follow. The first count lists the pairs and fails on any, so its status is
# not kept. Every other net must come out unchanged, and no pair and no
# marker may be left; the target fails otherwise, after the result has been
# written, so that sign-off still reads it. The home and base can be moved
# for a trial run.
TOP_DRC_HOME    ?= $(KUDU_BUILD)/kudu_llr
TOP_DRC_BASE    ?= $(TOP_DRC_HOME)/results/asap7/kudu_llr/eco
TOP_DRC_RESULTS := $(TOP_DRC_HOME)/results/asap7/kudu_llr/drc
TOP_DRC_REPORTS := $(TOP_DRC_HOME)/reports/asap7/kudu_llr/drc
TOP_DRC_ROUTER  ?= $(TOP_DRC_HOME)/reports/asap7/kudu_llr/eco/eco_route_drc.rpt

top_drc_python = openroad -python -no_splash -exit -threads $(FLOW_THREADS) $(KUDU_FLOW_DIR)/kudu_llr/$(1)

# Markers that the repair's scratch routes leave: their signal nets are
# routed again in the whole top (drc_reroute.tcl), and once more with the net
# of a pin that the router found without access point.
top_drc_reroute = rm -f $(TOP_DRC_RESULTS)/6_1_fill.odb $(TOP_DRC_REPORTS)/drc_reroute.rpt; \
  KUDU_REROUTE_IN=$(TOP_DRC_RESULTS)/6_1_fill_repair.odb KUDU_REROUTE_OUT=$(TOP_DRC_RESULTS)/6_1_fill.odb \
  KUDU_REROUTE_NETS=$(TOP_DRC_REPORTS)/drc_repair_left.txt KUDU_REROUTE_PINS=$(TOP_DRC_REPORTS)/drc_reroute_pins.txt \
  KUDU_REROUTE_DRC=$(TOP_DRC_REPORTS)/drc_reroute.rpt \
    $(call orfs,kudu_llr) WORK_HOME=$(TOP_DRC_HOME) FLOW_VARIANT=drc RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_llr/drc_reroute.tcl \
    RUN_LOG_NAME_STEM=6_0_reroute run > $(TOP_DRC_REPORTS)/drc_reroute.log 2>&1

.PHONY: top-drc-repair top-drc-check
top-drc-repair: $(TOP_DRC_BASE)/6_final.odb
	mkdir -p $(TOP_DRC_RESULTS) $(TOP_DRC_REPORTS)
	$(call top_drc_python,v1_corners.py) $(TOP_DRC_BASE)/6_final.odb \
	  --list $(TOP_DRC_REPORTS)/v1_corners_before.tsv || true
	rm -f $(TOP_DRC_RESULTS)/6_1_fill.odb $(TOP_DRC_RESULTS)/6_final.odb
	$(call top_drc_python,drc_repair.py) $(TOP_DRC_BASE)/6_final.odb $(TOP_DRC_RESULTS)/6_1_fill.odb \
	  --router-drc $(TOP_DRC_ROUTER) --reports $(TOP_DRC_REPORTS) --threads $(FLOW_THREADS) \
	  > $(TOP_DRC_REPORTS)/drc_repair.log 2>&1; \
	  echo $$? > $(TOP_DRC_REPORTS)/drc_repair.status; grep "^drc_repair" $(TOP_DRC_REPORTS)/drc_repair.log
	test -s $(TOP_DRC_RESULTS)/6_1_fill.odb
	if [ "$$(cat $(TOP_DRC_REPORTS)/drc_repair.status)" != 0 ] && [ -s $(TOP_DRC_REPORTS)/drc_repair_left.txt ]; then \
	  mv $(TOP_DRC_RESULTS)/6_1_fill.odb $(TOP_DRC_RESULTS)/6_1_fill_repair.odb; \
	  : > $(TOP_DRC_REPORTS)/drc_reroute_pins.txt; \
	  $(top_drc_reroute) || { \
	    grep -o "Pin .* does not have access point" $(TOP_DRC_REPORTS)/drc_reroute.log \
	      | sed 's/^Pin //; s/ does not have access point$$//' >> $(TOP_DRC_REPORTS)/drc_reroute_pins.txt; \
	    $(top_drc_reroute); }; \
	  if [ -s $(TOP_DRC_RESULTS)/6_1_fill.odb ] && [ ! -s $(TOP_DRC_REPORTS)/drc_reroute.rpt ]; then \
	    echo 0 > $(TOP_DRC_REPORTS)/drc_repair.status; \
	  else \
	    cp $(TOP_DRC_RESULTS)/6_1_fill_repair.odb $(TOP_DRC_RESULTS)/6_1_fill.odb; \
	  fi; \
	fi
	cp $(TOP_DRC_BASE)/6_1_fill.sdc $(TOP_DRC_RESULTS)/6_1_fill.sdc
	cp $(TOP_DRC_BASE)/6_1_fill.sdc $(TOP_DRC_RESULTS)/6_final.sdc
	cp $(TOP_DRC_BASE)/scan_chains.txt $(TOP_DRC_RESULTS)/scan_chains.txt
	$(call orfs,kudu_llr) WORK_HOME=$(TOP_DRC_HOME) FLOW_VARIANT=drc do-6_report do-gds
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) top-drc-check TOP_DRC_CHECK=$(TOP_DRC_RESULTS)/6_final.odb
	exit $$(cat $(TOP_DRC_REPORTS)/drc_repair.status)

# The count alone, on any database (fails on a pair)
TOP_DRC_CHECK ?= $(TOP_DRC_RESULTS)/6_final.odb

top-drc-check:
	mkdir -p $(TOP_DRC_REPORTS)
	$(call top_drc_python,v1_corners.py) $(TOP_DRC_CHECK) --list $(TOP_DRC_REPORTS)/v1_corners_$(notdir $(basename $(TOP_DRC_CHECK))).tsv

# Threshold swaps on the routed top, in the variant vt, after the V1 repair:
# faster flavours on the cells of paths that miss setup at the slow corner,
# then slower ones on paths that miss hold at the fast corner, each mode in
# a session of its own. A cell is swapped only where the other corner keeps
# the guard through it (tables of the input, and of the setup result for
# the hold pass). Wires do not change, so the flow's final report and GDS
# follow at once, and the slack sessions read the result.
TOP_VT_HOME    ?= $(KUDU_BUILD)/kudu_llr
TOP_VT_BASE    ?= $(TOP_VT_HOME)/results/asap7/kudu_llr/drc
TOP_VT_RESULTS := $(TOP_VT_HOME)/results/asap7/kudu_llr/vt
TOP_VT_WORK    := $(TOP_VT_HOME)/objects/asap7/kudu_llr/vt/swap
TOP_VT_TARGET  ?= 3
TOP_VT_SETUP_GUARD ?= 30
TOP_VT_HOLD_GUARD  ?= 15

top_vt_orfs = $(call orfs,kudu_llr) WORK_HOME=$(TOP_VT_HOME) FLOW_VARIANT=vt

# $(call top_vt_session,PASS,MODE,CORNER,DB,OUT,TABLE,GUARD,GUARD_TABLES)
top_vt_session = \
  KUDU_VT_PASS=$(1) KUDU_VT_DB=$(4) KUDU_VT_DB_OUT=$(5) KUDU_VT_TABLE=$(6) \
  KUDU_VT_SPEF=$(TOP_VT_BASE)/6_final.spef KUDU_VT_SDC=$(KUDU_ROOT)/constraints/kudu_llr_$(2).sdc \
  KUDU_VT_TARGET=$(TOP_VT_TARGET) KUDU_VT_GUARD=$(7) KUDU_VT_GUARD_TABLES="$(8)" \
  KUDU_VT_LOG=$(TOP_VT_WORK)/swaps.tsv \
    $(top_vt_orfs) CORNERS=$(3) RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_llr/vt_swap.tcl \
    RUN_LOG_NAME_STEM=6_0_vt_$(1)_$(2)_$(3) run

.PHONY: top-vt
top-vt: $(TOP_VT_BASE)/6_final.odb
	rm -rf $(TOP_VT_WORK) && mkdir -p $(TOP_VT_WORK) $(TOP_VT_RESULTS)
	: > $(TOP_VT_WORK)/swaps.tsv
	cp $(TOP_VT_BASE)/6_final.odb $(TOP_VT_WORK)/step.odb
	for mode in func shift; do \
	  $(call top_vt_session,table,$${mode},fast,$(TOP_VT_WORK)/step.odb,,$(TOP_VT_WORK)/hold_$${mode}.tsv) || exit 1; \
	done
	for mode in func shift; do \
	  $(call top_vt_session,setup,$${mode},slow,$(TOP_VT_WORK)/step.odb,$(TOP_VT_WORK)/step.odb,,$(TOP_VT_HOLD_GUARD),$(TOP_VT_WORK)/hold_func.tsv $(TOP_VT_WORK)/hold_shift.tsv) || exit 1; \
	done
	for mode in func shift; do \
	  $(call top_vt_session,table,$${mode},slow,$(TOP_VT_WORK)/step.odb,,$(TOP_VT_WORK)/setup_$${mode}.tsv) || exit 1; \
	done
	for mode in func shift; do \
	  $(call top_vt_session,hold,$${mode},fast,$(TOP_VT_WORK)/step.odb,$(TOP_VT_WORK)/step.odb,,$(TOP_VT_SETUP_GUARD),$(TOP_VT_WORK)/setup_func.tsv $(TOP_VT_WORK)/setup_shift.tsv) || exit 1; \
	done
	cp $(TOP_VT_WORK)/step.odb $(TOP_VT_RESULTS)/6_1_fill.odb
	cp $(TOP_VT_BASE)/6_1_fill.sdc $(TOP_VT_RESULTS)/6_1_fill.sdc
	cp $(TOP_VT_BASE)/6_1_fill.sdc $(TOP_VT_RESULTS)/6_final.sdc
	cp $(TOP_VT_BASE)/scan_chains.txt $(TOP_VT_RESULTS)/scan_chains.txt
	$(top_vt_orfs) do-6_report do-gds
	grep -h "^vt_swap" $(TOP_VT_HOME)/logs/asap7/kudu_llr/vt/6_0_vt_*.log
	$(call top_eco_slack,vt,$(TOP_VT_RESULTS))
	report=$(TOP_VT_HOME)/reports/asap7/kudu_llr/vt/vt_compare.rpt; mkdir -p $$(dirname $$report); \
	python3 $(KUDU_FLOW_DIR)/kudu_llr/eco_compare.py $(TOP_ECO_SLACK) eco vt > $$report; \
	status=$$?; cat $$report; exit $$status

# Slew repair on the swapped top, in the variant slew: the hold ECO repairs
# slew on the base's wires and then routes every net again, and the new
# route's detours broke sign-off's 320 ps limit on four long single nets in
# rebuild (14) (runs/rebuild14.rst). The driver of each net with a load
# within the margin of the limit, on the swapped top's own extraction at the
# slow corner, gets the smallest larger size of its family that brings the
# net within the margin (5%); only those cells move and only their nets are
# routed again. The flow's final report and GDS follow, then the slack
# sessions, a check of the result at every corner in func and at the slow
# corner in shift, which fails on any pin over the limit, and the V1 pair
# count, since the new routes can make pairs again.
TOP_SLEW_HOME    ?= $(KUDU_BUILD)/kudu_llr
TOP_SLEW_BASE    ?= $(TOP_SLEW_HOME)/results/asap7/kudu_llr/vt
TOP_SLEW_RESULTS := $(TOP_SLEW_HOME)/results/asap7/kudu_llr/slew
# A margin of 15% resized 24 drivers in rebuild (14), and the new routes of
# five of their nets took detours of 30 to 63 um across the band and ended
# over the limit (up to 534.3 ps), with setup at -81.8 ps on the sel_frame
# paths: only nets within 5% of the limit are repaired.
TOP_SLEW_MARGIN  ?= 5
# A route that stops on a pin without access point (DRT-1231), on a net
# that was not touched, is tried again with that pin's net routed too, up to
# four attempts; after that every net is routed again from the guides, as in
# the hold ECO (three such pins in a row in rebuild (14)). The list of those
# pins stays in the build folder for the next run of the stage; a pin of
# another database is passed over.
TOP_SLEW_LOG     := $(TOP_SLEW_HOME)/logs/asap7/kudu_llr/slew/6_0_slew_repair_func_slow.log
TOP_SLEW_PINS    := $(TOP_SLEW_HOME)/objects/asap7/kudu_llr/slew/access_pins.txt
# Clock nets: sign-off holds register and SRAM clock pins to 60 ps at TT; the
# clock pass sizes the driver of a net with such a pin over 57 ps (5%), as
# the leaf net core_clock_q2_leaf41_net at 68.3 ps in rebuild (14).
TOP_SLEW_CLOCK_SIZES := $(TOP_SLEW_HOME)/objects/asap7/kudu_llr/slew/clock_sizes.txt
TOP_SLEW_CLOCK_LIMIT ?= 60
TOP_SLEW_CLOCK_MARGIN ?= 5

top_slew_orfs = $(call orfs,kudu_llr) WORK_HOME=$(TOP_SLEW_HOME) FLOW_VARIANT=slew

# $(call top_slew_session,PASS,MODE,CORNER,DB,SPEF)
top_slew_session = \
  KUDU_SLEW_PASS=$(1) KUDU_SLEW_DB=$(4) KUDU_SLEW_SPEF=$(5) \
  KUDU_SLEW_SDC=$(KUDU_ROOT)/constraints/kudu_llr_$(2).sdc KUDU_SLEW_MARGIN=$(TOP_SLEW_MARGIN) \
  KUDU_SLEW_PINS=$(TOP_SLEW_PINS) KUDU_SLEW_CLOCK_SIZES=$(TOP_SLEW_CLOCK_SIZES) KUDU_SLEW_CLOCK_CORNER=typical \
  KUDU_SLEW_CLOCK_LIMIT=$(TOP_SLEW_CLOCK_LIMIT) KUDU_SLEW_CLOCK_MARGIN=$(TOP_SLEW_CLOCK_MARGIN) \
    $(top_slew_orfs) CORNERS=$(3) RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_llr/slew_repair.tcl \
    RUN_LOG_NAME_STEM=6_0_slew_$(1)_$(2)_$(3) run

# The check alone, on any routed top: $(TOP_SLEW_CHECK)/6_final.odb and .spef
TOP_SLEW_CHECK ?= $(TOP_SLEW_RESULTS)

.PHONY: top-slew top-slew-check
top-slew: $(TOP_SLEW_BASE)/6_final.odb
	mkdir -p $(TOP_SLEW_RESULTS) $(dir $(TOP_SLEW_PINS))
	rm -f $(TOP_SLEW_RESULTS)/6_1_fill.odb $(TOP_SLEW_RESULTS)/6_final.odb
	touch $(TOP_SLEW_PINS)
	$(call top_slew_session,clock,func,typical,$(TOP_SLEW_BASE)/6_final.odb,$(TOP_SLEW_BASE)/6_final.spef)
	cat $(TOP_SLEW_CLOCK_SIZES)
	for attempt in 1 2 3 4 all; do \
	  [ $$attempt = all ] && route=all || route=nets; \
	  KUDU_SLEW_ROUTE=$$route $(call top_slew_session,repair,func,slow,$(TOP_SLEW_BASE)/6_final.odb,$(TOP_SLEW_BASE)/6_final.spef) && break; \
	  grep -q "does not have access point" $(TOP_SLEW_LOG) && [ $$attempt != all ] || exit 1; \
	  grep -o "Pin .* does not have access point" $(TOP_SLEW_LOG) \
	    | sed 's/^Pin //; s/ does not have access point$$//' >> $(TOP_SLEW_PINS); \
	done
	cp $(TOP_SLEW_BASE)/6_1_fill.sdc $(TOP_SLEW_RESULTS)/6_1_fill.sdc
	cp $(TOP_SLEW_BASE)/6_1_fill.sdc $(TOP_SLEW_RESULTS)/6_final.sdc
	cp $(TOP_SLEW_BASE)/scan_chains.txt $(TOP_SLEW_RESULTS)/scan_chains.txt
	$(top_slew_orfs) do-6_report do-gds
	$(call top_eco_slack,slew,$(TOP_SLEW_RESULTS))
	report=$(TOP_SLEW_HOME)/reports/asap7/kudu_llr/slew/slew_compare.rpt; mkdir -p $$(dirname $$report); \
	python3 $(KUDU_FLOW_DIR)/kudu_llr/eco_compare.py $(TOP_ECO_SLACK) vt slew > $$report; \
	status=$$?; cat $$report; \
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) top-slew-check || status=1; \
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) top-drc-check TOP_DRC_CHECK=$(TOP_SLEW_RESULTS)/6_final.odb || status=1; \
	exit $$status

top-slew-check:
	$(call top_slew_session,check,func,slow,$(TOP_SLEW_CHECK)/6_final.odb,$(TOP_SLEW_CHECK)/6_final.spef)
	$(call top_slew_session,check,func,typical,$(TOP_SLEW_CHECK)/6_final.odb,$(TOP_SLEW_CHECK)/6_final.spef)
	$(call top_slew_session,check,func,fast,$(TOP_SLEW_CHECK)/6_final.odb,$(TOP_SLEW_CHECK)/6_final.spef)
	$(call top_slew_session,check,shift,slow,$(TOP_SLEW_CHECK)/6_final.odb,$(TOP_SLEW_CHECK)/6_final.spef)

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

quad-image-final:
	KUDU_IMAGE_DB=$(QUAD_RESULTS)/6_final.odb KUDU_IMAGE_BOXES=$(KUDU_BUILD)/kudu_quad/final.boxes \
	  openroad -no_splash -exit $(KUDU_FLOW_DIR)/common/layout_image.tcl
	python3 $(KUDU_FLOW_DIR)/common/layout_image.py $(KUDU_BUILD)/kudu_quad/final.boxes \
	  $(KUDU_ROOT)/runs/img/kudu_quad_final.png 1200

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

# Trial global route of the placed top (runs/top_route.rst)
top-judge:
	$(call orfs,kudu_llr) RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_llr/judge_route.tcl \
	  RUN_LOG_NAME_STEM=judge_route run

top-check:
	$(call orfs,kudu_llr) RUN_SCRIPT=$(KUDU_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan run

# Netlist and estimated SPEF of the top after its tree (4_cts) or global
# route (5_1_grt), which the own clock tree check reads in place of the
# routed views: make own-clock-tree OWN_TOP_NETLIST=DIR/top.v
# OWN_TOP_SPEF=DIR/top_CORNER.spef
TOP_TREE_STAGE ?= 4_cts
TOP_TREE_VIEWS ?= $(KUDU_BUILD)/kudu_llr/tree_views/$(TOP_TREE_STAGE)

top-tree-views:
	KUDU_TREE_STAGE=$(TOP_TREE_STAGE) KUDU_TREE_VIEWS=$(TOP_TREE_VIEWS) \
	  $(call orfs,kudu_llr) RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_llr/tree_views.tcl \
	  RUN_LOG_NAME_STEM=tree_views_$(TOP_TREE_STAGE) run

# Mean clock arrival of every register group of the top and the stage of
# every tree net, one session for each corner (scripts/clock_groups.tcl).
# The source is placement (clock nets on M6, as the balance step's first
# pass), classes, global or a SPEF file.
TOP_GROUPS_STAGE  ?= 4_cts
TOP_GROUPS_SOURCE ?= placement
TOP_GROUPS_OUT    ?= $(KUDU_BUILD)/kudu_llr/clock_groups/$(TOP_GROUPS_STAGE)_$(notdir $(TOP_GROUPS_SOURCE))

top-clock-groups:
	for corner in slow fast; do \
	  KUDU_GROUPS_STAGE=$(TOP_GROUPS_STAGE) KUDU_GROUPS_SOURCE=$(TOP_GROUPS_SOURCE) KUDU_GROUPS_OUT=$(TOP_GROUPS_OUT) \
	    $(call orfs,kudu_llr) CORNERS=$$corner RUN_SCRIPT=$(KUDU_ROOT)/scripts/clock_groups.tcl \
	    RUN_LOG_NAME_STEM=clock_groups_$$corner run || exit 1; \
	done

top-cts: flow-libs $(QUAD_VIEWS)
	$(call orfs,kudu_llr) cts

# Stock global routing with repair and antenna repair, detailed routing and
# fill.
top-route: top-cts
	$(call orfs,kudu_llr) route

# Final report with extraction, then the GDS with the routed quads merged in.
top-final: top-route $(QUAD_ECO)/6_final.gds
	$(call orfs,kudu_llr) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(QUAD_RESULTS)/6_final.gds $(QUAD_ECO)/6_final.gds:
	@echo "flow: $@ is missing; route the quad and run its ECO first" && exit 1

TOP_HANDOFF_LIBERTY := $(KUDU_BUILD)/lib/fakeram7_64x256_CORNER.lib $(KUDU_BUILD)/lib/fakeram_256x64_CORNER.lib \
                       $(QUAD_ABSTRACT)/kudu_quad_CORNER.lib

# Hand-off views of the routed top: GDS, LEF, Liberty for each corner (one
# session each), netlist, SPEF and the SDCs of each mode and corner.
TOP_HANDOFF := $(KUDU_ROOT)/build/handoff/kudu_llr

top-handoff:
	mkdir -p $(TOP_HANDOFF)
	for corner in slow typical fast; do \
	  KUDU_HANDOFF_DIR=$(TOP_HANDOFF) KUDU_HANDOFF_SDC=$(KUDU_ROOT)/constraints/kudu_llr_func.sdc \
	    $(call orfs,kudu_llr) FLOW_VARIANT=$(TOP_FINAL_VARIANT) CORNERS=$$corner RUN_SCRIPT=$(KUDU_FLOW_DIR)/kudu_llr/handoff.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$corner run || exit 1; \
	done
	cp $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/scan_chains.txt $(TOP_HANDOFF)/
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) top-handoff-sdc
	$(MAKE) --no-print-directory -C $(KUDU_ROOT) own-gray-skew OWN_GRAY_TABLE=$(TOP_HANDOFF)/kudu_llr_gray_skew.txt \
	  || test -s $(TOP_HANDOFF)/kudu_llr_gray_skew.txt

# The SDCs alone, into hand-off sets that already hold their netlist and SPEF
.PHONY: handoff-liberty quad-handoff-sdc top-handoff-sdc handoff-sdc-check handoff-sdc-check-quad handoff-sdc-check-top

quad-handoff-sdc: handoff-liberty
	@$(call handoff_sdc,kudu_quad,$(QUAD_HANDOFF),kudu_quad.v,kudu_quad.spef,)

top-handoff-sdc: handoff-liberty
	@$(call handoff_sdc,kudu_llr,$(TOP_HANDOFF),6_final.v,6_final.spef,$(TOP_HANDOFF_LIBERTY))

# Each hand-off SDC read alone in OpenSTA with the hand-off netlist and SPEF:
# check_setup must be clean, and the worst slack of each kind must equal the
# figures of the sign-off run that read the same netlist, parasitics, macro
# views and committed SDC.
HANDOFF_QUAD_REPORT ?= $(KUDU_ROOT)/build/signoff/kudu_quad/report.json
HANDOFF_TOP_REPORT  ?= $(KUDU_ROOT)/build/signoff/kudu_llr/report.json

handoff_check = mkdir -p $(HANDOFF_LOGS); status=0; \
                for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
                  $(handoff_session) KUDU_REPORT=$(6) sta -no_init -no_splash -exit $(KUDU_ROOT)/scripts/handoff_sdc_check.tcl \
                    > $(HANDOFF_LOGS)/check_$(1)_$${mode}_$$corner.log 2>&1; \
                  result=$$?; grep "^handoff_sdc_check" $(HANDOFF_LOGS)/check_$(1)_$${mode}_$$corner.log; \
                  [ $$result -eq 0 ] || status=1; \
                done; done; \
                exit $$status

handoff-sdc-check-quad: handoff-liberty
	@$(call handoff_check,kudu_quad,$(QUAD_HANDOFF),kudu_quad.v,kudu_quad.spef,,$(HANDOFF_QUAD_REPORT))

handoff-sdc-check-top: handoff-liberty
	@$(call handoff_check,kudu_llr,$(TOP_HANDOFF),6_final.v,6_final.spef,$(TOP_HANDOFF_LIBERTY),$(HANDOFF_TOP_REPORT))

handoff-sdc-check:
	@status=0; \
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) handoff-sdc-check-quad || status=1; \
	$(MAKE) --no-print-directory -f $(KUDU_FLOW_MK) handoff-sdc-check-top || status=1; \
	exit $$status

top-final-image:
	KUDU_IMAGE_DB=$(TOP_FINAL)/6_final.odb KUDU_IMAGE_BOXES=$(KUDU_BUILD)/kudu_llr/final.boxes \
	  openroad -no_splash -exit $(KUDU_FLOW_DIR)/common/layout_image.tcl && \
	python3 $(KUDU_FLOW_DIR)/common/layout_image.py $(KUDU_BUILD)/kudu_llr/final.boxes \
	  $(KUDU_ROOT)/runs/img/kudu_llr_final.png 1200

flow-clean:
	rm -rf $(KUDU_BUILD)
