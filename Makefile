# ======================================================================
# Makefile   Build of the huchen_vrf block
# ======================================================================

# The installed flow's ASAP7 platform holds the kit's views.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD   ?= build/huchen_vrf
NETLIST ?= $(BUILD)/synth/huchen_vrf.v
SDC     ?= constraints/huchen_vrf_func.sdc
PNR_DIR   = $(BUILD)/pnr
FINAL_DIR = $(BUILD)/final
PICTURE   = doc/layout_placed.png
ROUTED_PICTURE = doc/layout_routed.png

export BUILD NETLIST SDC PNR_DIR FINAL_DIR

.PHONY: all synth floorplan gpl place cts route route-reports final ci-flow picture routed-picture clean FORCE
all: place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# $(call stamp,FILES,SETTINGS) writes a hash of the files' names and
# contents and of the settings into the target, and rewrites it only when
# the hash changes. Stages depend on stamps, not on the sources' dates,
# so a fresh checkout beside old results redoes nothing.
define stamp
	@mkdir -p $(@D)
	@sum=$$( { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-64 ); \
	 if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; fi
endef

FORCE:

include $(wildcard tools/*.mk)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
CONSTRAINTS      = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))
FLOORPLAN_INPUTS = flow/settings.tcl $(PNR_HOOKS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                   flow/pdn.tcl $(wildcard flow/scan_swap.tcl) $(CONSTRAINTS)
GPL_INPUTS       = flow/settings.tcl $(PNR_HOOKS) flow/gpl.tcl $(wildcard flow/scan_stitch.tcl) $(CONSTRAINTS)
PLACE_INPUTS     = flow/settings.tcl $(PNR_HOOKS) flow/place.tcl $(CONSTRAINTS)
CTS_INPUTS       = flow/settings.tcl $(PNR_HOOKS) flow/cts.tcl flow/hold_trim.tcl flow/scan_order.tcl $(CONSTRAINTS) /opt/signoff/sdc.tcl
ROUTE_INPUTS     = flow/settings.tcl $(PNR_HOOKS) flow/route.tcl flow/port_hold.tcl flow/hold_patch.tcl $(CONSTRAINTS)
GDS_INPUTS       = flow/gds.py

synth: $(NETLIST)
floorplan: $(PNR_DIR)/floorplan.def
gpl: $(PNR_DIR)/gpl.def
place: $(PNR_DIR)/place.def
cts: $(PNR_DIR)/cts.def
route: $(PNR_DIR)/route.def
final: $(FINAL_DIR)/huchen_vrf.def $(FINAL_DIR)/huchen_vrf.v $(FINAL_DIR)/huchen_vrf.gds
ci-flow: gpl

$(PNR_DIR)/floorplan.hash: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_SETTINGS))
$(PNR_DIR)/gpl.hash: FORCE
	$(call stamp,$(GPL_INPUTS),$(PNR_SETTINGS))
$(PNR_DIR)/place.hash: FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR_SETTINGS))
$(PNR_DIR)/cts.hash: FORCE
	$(call stamp,$(CTS_INPUTS),$(PNR_SETTINGS))
$(PNR_DIR)/route.hash: FORCE
	$(call stamp,$(ROUTE_INPUTS),$(PNR_SETTINGS))
$(PNR_DIR)/gds.hash: FORCE
	$(call stamp,$(GDS_INPUTS),$(GDS_SETTINGS))

$(PNR_DIR)/floorplan.def: $(PNR_DIR)/floorplan.hash $(NETLIST)
	$(call run_pnr,floorplan)

$(PNR_DIR)/gpl.def: $(PNR_DIR)/gpl.hash $(PNR_DIR)/floorplan.def
	$(call run_pnr,gpl)

$(PNR_DIR)/gpl.v $(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/gpl.def ;

$(PNR_DIR)/place.def: $(PNR_DIR)/place.hash $(PNR_DIR)/gpl.def
	$(call run_pnr,place)

$(PNR_DIR)/cts.def: $(PNR_DIR)/cts.hash $(PNR_DIR)/place.def
	$(call run_pnr,cts)

# The tree stage orders the chains again by leaf net.
$(PNR_DIR)/scan_chains_cts.txt: $(PNR_DIR)/cts.def ;

# The route stage writes the final DEF and netlist, and the routed DEF
# last, so that a stopped run leaves no stale final files behind.
$(PNR_DIR)/route.def: $(PNR_DIR)/route.hash $(PNR_DIR)/cts.def
	@mkdir -p $(FINAL_DIR)
	$(call run_pnr,route)

$(FINAL_DIR)/huchen_vrf.def $(FINAL_DIR)/huchen_vrf.v: $(PNR_DIR)/route.def ;

# Timing of each mode on the route stage's extraction, in a session of
# its own, and the hold buffers by the path that they serve (func).
ROUTE_MODES          = func shift
ROUTE_REPORT_INPUTS  = flow/settings.tcl $(PNR_HOOKS) flow/route_report.tcl flow/hold_classes.tcl $(CONSTRAINTS)
ROUTE_REPORTS        = $(foreach mode,$(ROUTE_MODES),$(PNR_DIR)/reports/route_timing_$(mode).rpt)
route-reports: $(ROUTE_REPORTS)

# Every end that a hold cell pads, with its slack on the route stage's
# extraction (flow/padded_ends.tcl), for scripts/port_hold_table.py
.PHONY: padded-ends
padded-ends: $(PNR_DIR)/route.def
	@SDC=$(dir $(SDC))huchen_vrf_func.sdc PADDED_ENDS=$(PNR_DIR)/reports/padded_ends.txt \
	  $(PNR_COMMAND) -log $(PNR_DIR)/logs/padded_ends.log flow/padded_ends.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/padded_ends.log; exit 1; }
	@tail -n 1 $(PNR_DIR)/logs/padded_ends.log

$(PNR_DIR)/route_report.hash: FORCE
	$(call stamp,$(ROUTE_REPORT_INPUTS),$(PNR_SETTINGS))

$(PNR_DIR)/reports/route_timing_%.rpt: $(PNR_DIR)/route_report.hash $(PNR_DIR)/route.def
	@echo "route report $*: $(PNR_DIR)/logs/route_report_$*.log"
	@ROUTE_MODE=$* $(PNR_COMMAND) -log $(PNR_DIR)/logs/route_report_$*.log flow/route_report.tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/route_report_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
GDS_PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_CELLS    = $(GDS_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(GDS_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_SETTINGS = $(shell klayout -v 2>/dev/null) $(GDS_CELLS)

$(FINAL_DIR)/huchen_vrf.gds: $(PNR_DIR)/gds.hash $(FINAL_DIR)/huchen_vrf.def
	@mkdir -p $(PNR_DIR)/logs
	klayout -zz -rd def_file=$(FINAL_DIR)/huchen_vrf.def -rd out=$@ \
	  -rd tech=$(GDS_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(GDS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(GDS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(GDS_PLATFORM)/lef/fakeram_256x128.lef" \
	  -rd cells="$(GDS_CELLS)" -rd black_boxes=fakeram_256x128 \
	  -r flow/gds.py > $(PNR_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
picture: $(PICTURE)
routed-picture: $(ROUTED_PICTURE)

$(PNR_DIR)/picture.hash: FORCE
	$(call stamp,flow/picture.tcl,openroad)
$(PNR_DIR)/routed_picture.hash: FORCE
	$(call stamp,flow/routed_picture.tcl,openroad)

$(PICTURE): $(PNR_DIR)/picture.hash $(PNR_DIR)/place.def
	@mkdir -p $(PNR_DIR)/logs
	PICTURE_DEF=$(PNR_DIR)/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 2 \
	  -log $(PNR_DIR)/logs/picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/picture.log; exit 1; }

$(ROUTED_PICTURE): $(PNR_DIR)/routed_picture.hash $(FINAL_DIR)/huchen_vrf.def
	@mkdir -p $(PNR_DIR)/logs
	PICTURE_DEF=$(FINAL_DIR)/huchen_vrf.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 2 \
	  -log $(PNR_DIR)/logs/routed_picture.log flow/routed_picture.tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/routed_picture.log; exit 1; }

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Landing check
# ----------------------------------------------------------------------
# The test command of the README. Function checks of the sign-off
# command, the bench with its RTL probes, the flow through placement with
# its own checks, equivalence
# of the placed netlist, the early sign-off on the placed DEF and the
# floorplan and scan targets.
CI_DIR    = $(BUILD)/ci
# Cores for a sign-off run; its figures do not depend on them.
SIGNOFF_JOBS ?= 8
SIGNOFF   = signoff run signoff/huchen_vrf.toml -j $(SIGNOFF_JOBS)
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early
ci: ci-function bench-probes bench-probes-selftest ci-flow place equivalence ci-early check-floorplan \
    check-floorplan-selftest deck-pick-map-selftest deck-windows-wrap-selftest bridge-reset bridge-reset-selftest

ci-function:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(CI_DIR)/function

ci-early: $(PNR_DIR)/place.def
	$(SIGNOFF) --early $(PNR_DIR)/place.def --out $(CI_DIR)/early

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The whole sign-off run on the final layout, then the project's own
# checks of what the command does not measure, then the ECO revision and
# its sign-off. The ECO starts from the base sign-off's parasitics, so it
# comes last. The floorplan targets are held on the placed design, before
# the tree and hold buffers add their area. Every part runs, and the
# target fails if any part failed.
SIGNOFF_DIR = $(BUILD)/signoff
FINAL_DEF   = $(FINAL_DIR)/huchen_vrf.def
FINAL_V     = $(FINAL_DIR)/huchen_vrf.v

.PHONY: signoff signoff-run project-signoff
signoff: final route-reports
	@status=0; \
	  $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory project-signoff || status=1; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; \
	  exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)

project-signoff:
	@status=0; \
	  for target in check-targets port-skew xprop-rtl xprop-netlist scan-shift bench-probes bench-probes-selftest \
	      check-targets-selftest port-skew-selftest xprop-selftest scan-shift-selftest check-floorplan-selftest; do \
	    $(MAKE) --no-print-directory $$target TARGETS_DEF=$(FINAL_DEF) TARGETS_SKIP= SKEW_DEF=$(FINAL_DEF) \
	      PLACED_NETLIST=$(FINAL_V) XPROP_NETLIST=$(FINAL_V) SCAN_CHAINS=$(PNR_DIR)/scan_chains_cts.txt \
	      || { echo "$$target: FAIL"; status=1; }; \
	  done; \
	  $(MAKE) --no-print-directory check-floorplan || { echo "check-floorplan: FAIL"; status=1; }; \
	  exit $$status

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# Each corner's timing view comes from a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output.
# The SS session also writes the abstract.
HANDOFF_DIR      ?= build/handoff/base
HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_THREADS  ?= 3
HANDOFF_CORNERS   = SS TT FF
HANDOFF_COMMAND   = $(call pnr_command,$(HANDOFF_THREADS))
HANDOFF_SETTINGS  = $(HANDOFF_COMMAND) $(shell $(PNR_TOOL) --version 2>/dev/null | head -n 1)
HANDOFF_SPEF_DIR  = $(SIGNOFF_DIR)/parasitics
SDC_HELPER        = /opt/signoff/sdc.tcl
HANDOFF_INPUTS    = flow/settings.tcl $(PNR_HOOKS) flow/handoff.tcl flow/handoff_ports.tcl $(CONSTRAINTS) \
                    $(SDC_HELPER) $(wildcard $(HANDOFF_SPEF_DIR)/*.spef)
HANDOFF_SDC       = $(notdir $(CONSTRAINTS))
HANDOFF_RAW       = $(HANDOFF_WORK)/raw
HANDOFF_FIRST     = $(HANDOFF_WORK)/first

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/huchen_vrf, .gds .lef .v .pins \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _$(corner).corrections)) \
                $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC) sdc.tcl)

.PHONY: handoff
handoff: final $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory handoff-check

$(HANDOFF_DIR)/views.hash: FORCE
	$(call stamp,$(HANDOFF_INPUTS),$(HANDOFF_SETTINGS))
$(HANDOFF_DIR)/pins.hash: FORCE
	$(call stamp,scripts/pin_order.py,$(shell python3 --version))
$(HANDOFF_DIR)/sdc.hash: FORCE
	$(call stamp,$(CONSTRAINTS) $(SDC_HELPER),)
$(HANDOFF_DIR)/correct.hash: FORCE
	$(call stamp,scripts/correct_views.py flow/handoff_load.tcl flow/handoff_ports.tcl flow/settings.tcl,$(HANDOFF_SETTINGS) $(shell python3 --version))

# Timing views as written, the block's own port figures, and parasitics
$(HANDOFF_RAW)/huchen_vrf_%.lib $(HANDOFF_DIR)/huchen_vrf_%.spef: $(HANDOFF_DIR)/views.hash $(FINAL_DEF)
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff $*: $(HANDOFF_WORK)/logs/$*.log"
	@HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_RAW=$(HANDOFF_RAW) \
	  HANDOFF_PARASITICS=$(HANDOFF_SPEF_DIR) \
	  $(HANDOFF_COMMAND) -log $(HANDOFF_WORK)/logs/$*.log flow/handoff.tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/logs/$*.log; rm -f $(HANDOFF_RAW)/huchen_vrf_$*.lib; exit 1; }

$(HANDOFF_DIR)/huchen_vrf.lef: $(HANDOFF_RAW)/huchen_vrf_SS.lib ;
.PRECIOUS: $(HANDOFF_RAW)/huchen_vrf_%.lib

# Correction of the views as written (scripts/correct_views.py). The
# layout tool's model writer leaves out the full adders' CON to SN arcs,
# so the setup of inputs whose latest path runs through one comes out
# optimistic, and it gives a few other figures beyond every path of the
# block (integration notes, section 10). Each corner's view is read as a
# parent reads it, one edge of each class port's signal at a time, and
# compared with the block's own figures that the corner's session wrote;
# the tables of the figures that are optimistic, or off by more than the
# hand-off check's 1 ps, are shifted. The parent reads delay tables
# through its derates, so the view of a first pass is read again and the
# final pass takes each table's own ratio. The report beside the views
# lists every shifted table, its size and the cause that the figures show.
# $(call handoff_model_figures,LIBRARIES,FIGURES,CORNER,NAME) reads the
# views of the folder LIBRARIES in a parent session.
define handoff_model_figures
PNR_DIR=$(HANDOFF_WORK)/$(4)_$(3) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_WORK=$(HANDOFF_WORK)/$(4)_$(3) \
  HANDOFF_CORNERS=$(3) HANDOFF_LOAD=model HANDOFF_MODE=$(firstword $(HANDOFF_CHECK_SDC)) \
  HANDOFF_LIB_DIR=$(1) HANDOFF_FIGURES=$(2) HANDOFF_EDGES=1 \
  $(HANDOFF_COMMAND) -log $(HANDOFF_WORK)/logs/$(4)_$(3).log flow/handoff_load.tcl > /dev/null 2>&1 \
  || { tail -n 30 $(HANDOFF_WORK)/logs/$(4)_$(3).log; exit 1; }
endef

$(HANDOFF_DIR)/huchen_vrf_%.lib $(HANDOFF_DIR)/huchen_vrf_%.corrections: $(HANDOFF_RAW)/huchen_vrf_%.lib \
    $(HANDOFF_DIR)/correct.hash $(addprefix $(HANDOFF_DIR)/,huchen_vrf.lef huchen_vrf.v $(HANDOFF_SDC) sdc.tcl)
	@mkdir -p $(HANDOFF_FIRST) $(HANDOFF_WORK)/logs
	@echo "handoff $* correction: $(HANDOFF_WORK)/logs/written_$*.log, first_$*.log"
	@$(call handoff_model_figures,$(HANDOFF_RAW),$(HANDOFF_RAW)/view_$*.txt,$*,written)
	@python3 scripts/correct_views.py --corner $* --raw $< --view $(HANDOFF_RAW)/view_$*.txt \
	  --block $(HANDOFF_RAW)/block_$*.txt --block-no-con-sn $(HANDOFF_RAW)/block_no_con_sn_$*.txt \
	  --out $(HANDOFF_FIRST)/huchen_vrf_$*.lib --report $(HANDOFF_FIRST)/huchen_vrf_$*.corrections
	@$(call handoff_model_figures,$(HANDOFF_FIRST),$(HANDOFF_FIRST)/view_$*.txt,$*,first)
	@python3 scripts/correct_views.py --corner $* --raw $< --view $(HANDOFF_RAW)/view_$*.txt \
	  --block $(HANDOFF_RAW)/block_$*.txt --block-no-con-sn $(HANDOFF_RAW)/block_no_con_sn_$*.txt \
	  --first $(HANDOFF_FIRST)/huchen_vrf_$*.lib --first-view $(HANDOFF_FIRST)/view_$*.txt \
	  --out $(HANDOFF_DIR)/huchen_vrf_$*.lib --report $(HANDOFF_DIR)/huchen_vrf_$*.corrections \
	  || { rm -f $(HANDOFF_DIR)/huchen_vrf_$*.lib; exit 1; }

# The model writer's full adder arcs on a small netlist of its own
# (tests/cases/adder_arc): the netlist's setup with and without the
# adder's CON to SN arc, and its written model's, side by side.
ADDER_CASE_OUT = $(BUILD)/cases/adder_arc
.PHONY: adder-arc-case
adder-arc-case:
	@mkdir -p $(ADDER_CASE_OUT)
	@for step in block parent; do \
	  CASE_STEP=$$step CASE_OUT=$(ADDER_CASE_OUT) PNR_DIR=$(ADDER_CASE_OUT) \
	    $(call pnr_command,1) -log $(ADDER_CASE_OUT)/$$step.log tests/cases/adder_arc/case.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(ADDER_CASE_OUT)/$$step.log; exit 1; }; \
	done
	@python3 tests/cases/adder_arc/compare.py $(ADDER_CASE_OUT) > $(ADDER_CASE_OUT)/compare.txt; \
	  status=$$?; cat $(ADDER_CASE_OUT)/compare.txt; exit $$status

# The view's clock arcs (as written and as corrected) and the block's
# worst paths, cell by cell, at the ports of finding C7, at one corner
HANDOFF_PATHS_CORNER ?= SS
C7_PORTS = ex_rd2_ready seq_rd1_reg[4] seq_rd2_valid apb_pslverr
.PHONY: handoff-paths
handoff-paths:
	@mkdir -p $(HANDOFF_WORK)/logs
	@$(HANDOFF_CHECK_ENV) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CORNER=$(HANDOFF_PATHS_CORNER) \
	  HANDOFF_CHECK_DEF=$(HANDOFF_CHECK_DEF) HANDOFF_CHECK_SDC="$(HANDOFF_CHECK_SDC)" \
	  $(HANDOFF_COMMAND) -log $(HANDOFF_WORK)/logs/paths_$(HANDOFF_PATHS_CORNER).log flow/handoff_paths.tcl \
	  > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_WORK)/logs/paths_$(HANDOFF_PATHS_CORNER).log; exit 1; }
	@for view in $(HANDOFF_RAW) $(HANDOFF_DIR); do \
	  echo "== $$view/huchen_vrf_$(HANDOFF_PATHS_CORNER).lib"; \
	  python3 scripts/view_arcs.py $$view/huchen_vrf_$(HANDOFF_PATHS_CORNER).lib $(C7_PORTS) || exit 1; \
	done | tee $(HANDOFF_WORK)/arcs_$(HANDOFF_PATHS_CORNER).txt
	@echo "paths: $(HANDOFF_WORK)/paths_$(HANDOFF_PATHS_CORNER).rpt"

# Layout, netlist and pin order
$(HANDOFF_DIR)/huchen_vrf.gds: $(FINAL_DIR)/huchen_vrf.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/huchen_vrf.v: $(FINAL_V)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/huchen_vrf.pins: $(HANDOFF_DIR)/pins.hash $(FINAL_DEF)
	python3 scripts/pin_order.py $(FINAL_DEF) $@ || { rm -f $@; exit 1; }

# Constraints, with the port budget helper beside them in place of its
# installed path
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC)): $(HANDOFF_DIR)/%: $(HANDOFF_DIR)/sdc.hash $(dir $(SDC))%
	sed 's|^\( *\)source $(SDC_HELPER) *$$|\1source [file join [file dirname [info script]] sdc.tcl]|' $(dir $(SDC))$* > $@
	@if grep -n '$(SDC_HELPER)' $@; then echo "$@: still sources $(SDC_HELPER)"; rm -f $@; exit 1; fi

$(HANDOFF_DIR)/sdc.tcl: $(HANDOFF_DIR)/sdc.hash
	cp $(SDC_HELPER) $@

# ----------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------
# The views of one hand-off folder are loaded as a parent would load them
# and held against the final layout: loading (the netlist with its
# parasitics in every mode, and a parent that holds the block as a macro
# of its Liberty and LEF views), the Liberty figures against the block's
# own timing, the abstract's pins and the GDS. The views are read where
# they lie and are no prerequisites, so that no layout stage is started
# from here. The first constraint file is the mode of the timing views.
# Every part runs, and the target fails if any part failed. The ECO
# revision is checked by handoff-check-eco.
HANDOFF_CHECK_SDC     ?= huchen_vrf_func.sdc huchen_vrf_shift.sdc
HANDOFF_CHECK_DEF     ?= $(FINAL_DEF)
HANDOFF_CHECK_WORK    ?= $(HANDOFF_WORK)/check
HANDOFF_BLOCK_FIGURES ?= $(HANDOFF_CHECK_WORK)
HANDOFF_CASES         ?= $(HANDOFF_CHECK_WORK)/selftest
PYTHON_EXE            ?= python3
HANDOFF_CHECK_PARTS    = views load timing pins gds
HANDOFF_CHECK_LOGS     = $(HANDOFF_CHECK_WORK)/logs
HANDOFF_CHECK_VIEWS    = $(addprefix $(HANDOFF_DIR)/huchen_vrf, .gds .lef .v .pins \
                           $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
                         $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_CHECK_SDC) sdc.tcl) $(HANDOFF_CHECK_DEF)
HANDOFF_CHECK_ENV      = PNR_DIR=$(HANDOFF_CHECK_WORK) HANDOFF_DIR=$(HANDOFF_DIR) \
                         HANDOFF_CHECK_WORK=$(HANDOFF_CHECK_WORK) HANDOFF_CORNERS="$(HANDOFF_CORNERS)"

.PHONY: handoff-check handoff-check-eco handoff-check-selftest handoff-check-block \
        $(addprefix handoff-check-,$(HANDOFF_CHECK_PARTS))

handoff-check:
	@status=0; \
	  for part in $(HANDOFF_CHECK_PARTS); do \
	    $(MAKE) --no-print-directory handoff-check-$$part || { echo "handoff-check-$$part: FAIL"; status=1; }; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "handoff-check $(HANDOFF_DIR): PASS"; \
	  else echo "handoff-check $(HANDOFF_DIR): FAIL"; fi; \
	  exit $$status

handoff-check-eco:
	@$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_CHECK_DEF=$(ECO_DEF) \
	  HANDOFF_CHECK_SDC="$(notdir $(ECO_SDC)) $(filter-out $(notdir $(ECO_SDC)),$(notdir $(ECO_SDC_FILES)))"

handoff-check-views:
	@missing=0; \
	  for view in $(HANDOFF_CHECK_VIEWS); do \
	    test -s $$view || { echo "FAIL  views  no $$view"; missing=1; }; \
	  done; \
	  test $$missing -eq 0 && echo "PASS  views  $(words $(HANDOFF_CHECK_VIEWS)) files, the final DEF among them"

# $(call handoff_session,SCRIPT,NAME,SETTINGS) runs a timer script with
# its log in the check folder, shows its verdict and note lines, and
# passes on exit 0 with a PASS line.
define handoff_session
mkdir -p $(HANDOFF_CHECK_LOGS); \
$(HANDOFF_CHECK_ENV) $(3) $(HANDOFF_COMMAND) -log $(HANDOFF_CHECK_LOGS)/$(2).log $(1) \
  > $(HANDOFF_CHECK_LOGS)/$(2).out 2>&1; result=$$?; \
grep -hE '^(PASS|FAIL|NOTE) ' $(HANDOFF_CHECK_LOGS)/$(2).out; \
if [ $$result -ne 0 ] || ! grep -q '^PASS ' $(HANDOFF_CHECK_LOGS)/$(2).out; then \
  tail -n 3 $(HANDOFF_CHECK_LOGS)/$(2).out; echo "see $(HANDOFF_CHECK_LOGS)/$(2).log"; status=1; fi
endef

# The timing views hold the first mode alone, and the case values of the
# shift mode cannot reach inside them (the timer warns of rst_n and
# presetn), so the macro is loaded in the first mode and the netlist in
# every mode.
handoff-check-load:
	@status=0; \
	  for sdc in $(HANDOFF_CHECK_SDC); do \
	    $(call handoff_session,flow/handoff_load.tcl,netlist_$$sdc,HANDOFF_LOAD=netlist HANDOFF_MODE=$$sdc); \
	  done; \
	  $(call handoff_session,flow/handoff_load.tcl,macro,HANDOFF_LOAD=macro HANDOFF_MODE=$(firstword $(HANDOFF_CHECK_SDC))); \
	  exit $$status

# The block's own figures at each corner, from the final layout
handoff-check-block:
	@status=0; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,flow/handoff_block.tcl,block_$$corner,HANDOFF_CORNER=$$corner \
	      HANDOFF_CHECK_DEF=$(HANDOFF_CHECK_DEF) HANDOFF_CHECK_SDC="$(HANDOFF_CHECK_SDC)"); \
	  done; \
	  exit $$status

handoff-check-timing: $(if $(filter $(HANDOFF_CHECK_WORK),$(HANDOFF_BLOCK_FIGURES)),handoff-check-block)
	@status=0; \
	  $(call handoff_session,flow/handoff_load.tcl,model,HANDOFF_LOAD=model HANDOFF_MODE=$(firstword $(HANDOFF_CHECK_SDC))); \
	  python3 scripts/check_handoff_timing.py --model $(HANDOFF_CHECK_WORK)/model.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),--block $(HANDOFF_BLOCK_FIGURES)/block_$(corner).txt) \
	    --corners "$(HANDOFF_CORNERS)" --table $(HANDOFF_CHECK_WORK)/timing_table.rst || status=1; \
	  exit $$status

handoff-check-pins:
	python3 scripts/check_handoff_pins.py --lef $(HANDOFF_DIR)/huchen_vrf.lef --def $(HANDOFF_CHECK_DEF) \
	  --pins $(HANDOFF_DIR)/huchen_vrf.pins

handoff-check-gds:
	$(PYTHON_EXE) scripts/check_handoff_gds.py --gds $(HANDOFF_DIR)/huchen_vrf.gds --lef $(HANDOFF_DIR)/huchen_vrf.lef \
	  --technology $(GDS_PLATFORM)/KLayout/asap7.lyt --properties $(GDS_PLATFORM)/KLayout/asap7.lyp

# Each case of make_cases.py must fail its part with the line that its
# case.txt names; the good views are judged by handoff-check itself. The
# timing case is compared with the good views' block figures.
HANDOFF_CASE_PARTS = unknown_cell:load renamed_pin:load changed_arc:timing optimistic_arc:timing moved_pin:pins swapped_pins:pins \
                     signal_on_m8:gds

handoff-check-selftest:
	@status=0; \
	  $(PYTHON_EXE) tests/cases/handoff/make_cases.py $(HANDOFF_DIR) $(HANDOFF_CASES) || exit 1; \
	  for entry in $(HANDOFF_CASE_PARTS); do \
	    case=$${entry%%:*}; part=$${entry#*:}; log=$(HANDOFF_CASES)/$$case.log; \
	    expected=$$(head -n 1 $(HANDOFF_CASES)/$$case/case.txt); \
	    if $(MAKE) --no-print-directory handoff-check-$$part HANDOFF_DIR=$(HANDOFF_CASES)/$$case \
	        HANDOFF_CHECK_WORK=$(HANDOFF_CASES)/$$case/work HANDOFF_BLOCK_FIGURES=$(HANDOFF_BLOCK_FIGURES) \
	        > $$log 2>&1; then \
	      echo "handoff-check-selftest: $$case passed $$part"; status=1; \
	    elif grep -qF "$$expected" $$log; then \
	      echo "$$case: $$(grep -m 1 -F "$$expected" $$log | cut -c 1-150)"; \
	    else \
	      echo "handoff-check-selftest: $$case failed $$part without '$$expected' (see $$log)"; status=1; \
	    fi; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "handoff-check-selftest: PASS"; else echo "handoff-check-selftest: FAIL"; fi; \
	  exit $$status

# ----------------------------------------------------------------------
# Rule deck windows
# ----------------------------------------------------------------------
# The sign-off run judges the rule deck on a draw of 72 of the die's 357
# windows, and each further draw (make deck-draw SEED=N, or
# deck-draw-eco) another. scripts/deck_windows.py reads the window cuts
# that each draw leaves in its drc folder, places each on the die's
# window grid and merges the draws: windows judged, never judged (with
# their place) and markers in judged rules. It judges nothing itself.
DECK_DRAWS       ?= $(SIGNOFF_DIR) $(sort $(wildcard $(BUILD)/drc_seed*))
DECK_DRAWS_ECO   ?= $(BUILD)/eco/signoff $(sort $(wildcard $(BUILD)/eco/drc_seed*))
DECK_WORK         = $(BUILD)/deck_windows
DECK_JOBS        ?= 8
DECK_READ_JOBS   ?= 1

.PHONY: deck-draw deck-draw-eco deck-windows deck-windows-selftest
deck-draw:
	@test -n "$(SEED)" || { echo "deck-draw: give SEED=N"; exit 1; }
	signoff run signoff/huchen_vrf.toml --only drc --seed $(SEED) -j $(DECK_JOBS) --out $(BUILD)/drc_seed$(SEED)

deck-draw-eco:
	@test -n "$(SEED)" || { echo "deck-draw-eco: give SEED=N"; exit 1; }
	signoff run signoff/huchen_vrf_eco.toml --only drc --seed $(SEED) -j $(DECK_JOBS) -D build=$(BUILD) \
	  --out $(BUILD)/eco/drc_seed$(SEED)

deck-windows:
	@mkdir -p $(DECK_WORK)
	$(PYTHON_EXE) scripts/deck_windows.py --jobs $(DECK_READ_JOBS) --revision base --list $(DECK_WORK)/base.txt $(DECK_DRAWS) \
	  > $(DECK_WORK)/base.rpt; status=$$?; cat $(DECK_WORK)/base.rpt; exit $$status
	$(PYTHON_EXE) scripts/deck_windows.py --jobs $(DECK_READ_JOBS) --revision eco --list $(DECK_WORK)/eco.txt $(DECK_DRAWS_ECO) \
	  > $(DECK_WORK)/eco.rpt; status=$$?; cat $(DECK_WORK)/eco.rpt; exit $$status

# Each bad draw folder of tests/cases/deck_windows must stop the merge
# with exit code 1 and the text that its case.txt gives.
deck-windows-selftest:
	@mkdir -p $(DECK_WORK)/selftest
	@$(PYTHON_EXE) tests/cases/deck_windows/make_cases.py $(firstword $(DECK_DRAWS)) $(DECK_WORK)/selftest || exit 1; \
	  status=0; \
	  for case in $(DECK_WORK)/selftest/*/; do \
	    expected=$$(head -n 1 $$case/case.txt); \
	    $(PYTHON_EXE) scripts/deck_windows.py --revision case $$case > $$case/merge.log 2>&1; result=$$?; \
	    if [ $$result -eq 1 ] && grep -q "deck_windows: FAIL.*$$expected" $$case/merge.log; then \
	      echo "$$(basename $$case): $$(grep -m 1 'deck_windows: FAIL' $$case/merge.log | cut -c 1-150)"; \
	    else \
	      echo "deck-windows-selftest: $$(basename $$case) ended with $$result without '$$expected'"; status=1; \
	    fi; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "deck-windows-selftest: PASS"; else echo "deck-windows-selftest: FAIL"; fi; \
	  exit $$status

# scripts/deck_windows_wrap.py gives a merge report in the form of the
# run records (runs/r15_deck_windows.txt). Each bad_*.rpt of
# tests/cases/deck_windows_wrap must end it with exit code 1 and a FAIL
# line, and good.rpt must pass.
DECK_WRAP_CASES = tests/cases/deck_windows_wrap

.PHONY: deck-windows-wrap-selftest
deck-windows-wrap-selftest:
	@status=0; \
	  for case in $(DECK_WRAP_CASES)/bad_*.rpt; do \
	    if out=$$($(PYTHON_EXE) scripts/deck_windows_wrap.py $$case); then \
	      echo "deck-windows-wrap-selftest: $$case passed"; status=1; \
	    elif echo "$$out" | grep -q "^deck_windows_wrap: FAIL"; then echo "$$(basename $$case): $$out"; \
	    else echo "deck-windows-wrap-selftest: $$case failed without a FAIL line"; status=1; fi; \
	  done; \
	  $(PYTHON_EXE) scripts/deck_windows_wrap.py $(DECK_WRAP_CASES)/good.rpt > /dev/null \
	    || { echo "deck-windows-wrap-selftest: good.rpt failed"; status=1; }; \
	  if [ $$status -eq 0 ]; then echo "deck-windows-wrap-selftest: PASS"; else echo "deck-windows-wrap-selftest: FAIL"; fi; \
	  exit $$status

# The draws pick windows unevenly. scripts/deck_screen.sh starts a draw,
# reads the windows that it cuts and stops it before the deck runs, so
# that seeds can be chosen for the windows that they add; deck-screen
# appends a line per seed to $(DECK_WORK)/screen.txt. runs/deck_screen.txt
# holds the screened seeds, and deck-pick-map prints how often each
# window was picked, and deck-plan the seeds to draw next.
# deck-pick-map-selftest holds both scripts to the cases in
# tests/cases/deck_pick_map: each bad_*.txt must fail, and deck_plan must
# fail on a target that the screened seeds cannot reach.
DECK_PICK_CASES = tests/cases/deck_pick_map

.PHONY: deck-screen deck-pick-map deck-plan deck-pick-map-selftest
deck-screen:
	@test -n "$(SEEDS)" || { echo "deck-screen: give SEEDS=\"N ...\""; exit 1; }
	@mkdir -p $(DECK_WORK)/screen
	@for seed in $(SEEDS); do \
	  scripts/deck_screen.sh signoff/huchen_vrf.toml $(DECK_WORK)/screen/seed$$seed $$seed \
	    >> $(DECK_WORK)/screen.txt || { tail -n 1 $(DECK_WORK)/screen.txt; exit 1; }; \
	  tail -n 1 $(DECK_WORK)/screen.txt; \
	done

deck-pick-map:
	$(PYTHON_EXE) scripts/deck_pick_map.py --columns 21 --rows 17 runs/deck_screen.txt

# The fewest screened seeds that take a revision's judged windows to nine
# in ten of 357, from the list that make deck-windows wrote (REV=base or
# eco; DRAWN="N ..." for draws still running).
deck-plan:
	$(PYTHON_EXE) scripts/deck_plan.py --target 322 --list $(DECK_WORK)/$(or $(REV),base).txt \
	  --drawn "$(DRAWN)" runs/deck_screen.txt

deck-pick-map-selftest:
	@status=0; \
	  for case in $(DECK_PICK_CASES)/bad_*.txt; do \
	    if out=$$($(PYTHON_EXE) scripts/deck_pick_map.py --columns 3 --rows 3 $$case); then \
	      echo "deck-pick-map-selftest: $$case passed"; status=1; \
	    elif echo "$$out" | grep -q "^deck_pick_map: FAIL"; then echo "$$(basename $$case): $$out"; \
	    else echo "deck-pick-map-selftest: $$case failed without a FAIL line"; status=1; fi; \
	  done; \
	  $(PYTHON_EXE) scripts/deck_pick_map.py --columns 3 --rows 3 $(DECK_PICK_CASES)/good.txt > /dev/null \
	    || { echo "deck-pick-map-selftest: good.txt failed"; status=1; }; \
	  for case in bad_unparsed.txt good.txt; do \
	    if out=$$($(PYTHON_EXE) scripts/deck_plan.py --target 9 --list $(DECK_PICK_CASES)/list.txt \
	        $(DECK_PICK_CASES)/$$case); then echo "deck-pick-map-selftest: deck_plan passed on $$case"; status=1; \
	    else echo "deck_plan on $$case: $$(echo "$$out" | tail -n 1)"; fi; \
	  done; \
	  $(PYTHON_EXE) scripts/deck_plan.py --target 4 --list $(DECK_PICK_CASES)/list.txt $(DECK_PICK_CASES)/good.txt \
	    > /dev/null || { echo "deck-pick-map-selftest: deck_plan failed on good.txt"; status=1; }; \
	  if [ $$status -eq 0 ]; then echo "deck-pick-map-selftest: PASS"; else echo "deck-pick-map-selftest: FAIL"; fi; \
	  exit $$status

# ----------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------
# A scripted ECO on the routed base database closes hold and slew again
# at the aging figures of the next stepping (10 ps of hold uncertainty,
# 110 ps of transition on signal nets). It writes into $(ECO_DIR) and
# leaves the base results as they are. Its GDS and hand-off views come
# from the base rules, called again with the ECO folder as the final
# folder, so the rules of this section stand only in the outer call.
ECO_DIR          = $(BUILD)/eco
ECO_SDC          = constraints/eco/huchen_vrf_eco_func.sdc
ECO_SDC_FILES    = $(sort $(wildcard constraints/eco/*.sdc))
ECO_INPUTS       = flow/settings.tcl $(PNR_HOOKS) flow/eco.tcl $(sort $(wildcard constraints/*.sdc constraints/eco/*.sdc))
ECO_DEF          = $(ECO_DIR)/huchen_vrf.def
ECO_V            = $(ECO_DIR)/huchen_vrf.v
ECO_GDS          = $(ECO_DIR)/huchen_vrf.gds
ECO_SIGNOFF      = signoff run signoff/huchen_vrf_eco.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD)
ECO_SIGNOFF_DIR  = $(ECO_DIR)/signoff
ECO_CHECKS_DIR   = $(ECO_DIR)/checks
ECO_HOLD_PS      = 10
ECO_SLEW_PS      = 110
ECO_FLAT_SDC     = $(ECO_DIR)/constraints
HANDOFF_ECO_DIR  = build/handoff/eco
ECO_AS_FINAL     = $(MAKE) --no-print-directory FINAL_DIR=$(ECO_DIR) PNR_DIR=$(ECO_DIR) -o $(ECO_DIR)/route.def

.PHONY: eco eco-signoff eco-signoff-run eco-checks eco-sdc eco-sdc-selftest eco-moves eco-moves-selftest \
        handoff-eco

ifneq ($(FINAL_DIR),$(ECO_DIR))

eco: $(ECO_DEF) $(ECO_V) $(ECO_GDS)

# The stamp names the constraint files itself, because the checks call
# make again with other values of SDC and ECO_SDC_FILES.
$(ECO_DIR)/eco.hash: FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR_SETTINGS))

# The repair reads the base sign-off's parasitics of the layout that it
# starts from, so the base sign-off runs first, and files older than the
# routed layout are refused. Every sign-off run writes these files again
# with a new date line, so the ECO follows a stamp of their content
# without it. The ECO writes its DEF last, once its own checks have
# passed.
ECO_PARASITICS = $(SIGNOFF_DIR)/parasitics
ECO_SPEF       = $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef

$(ECO_DIR)/parasitics.hash: FORCE
	@mkdir -p $(@D)
	@for spef in $(ECO_SPEF); do \
	  test -s $$spef || { echo "eco: no $$spef, run the base sign-off first"; exit 1; }; \
	  test $$spef -nt $(PNR_DIR)/route.def || { echo "eco: $$spef is older than the routed layout"; exit 1; }; \
	done
	@sum=$$(for spef in $(ECO_SPEF); do echo $$spef; grep -v '^\*DATE ' $$spef; done | sha256sum | cut -c1-64); \
	 if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; fi

$(ECO_DEF): $(ECO_DIR)/eco.hash $(ECO_DIR)/parasitics.hash $(PNR_DIR)/route.def
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: $(ECO_DIR)/logs/eco.log"
	@ECO_DIR=$(ECO_DIR) ECO_PARASITICS=$(ECO_PARASITICS) SDC=$(ECO_SDC) \
	  $(PNR_COMMAND) -log $(ECO_DIR)/logs/eco.log flow/eco.tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/eco.log; exit 1; }

$(ECO_V): $(ECO_DEF) ;

$(ECO_GDS): $(ECO_DEF) FORCE
	@$(ECO_AS_FINAL) $@

# Sign-off of the ECO, then the project's own checks on its outputs. Every
# part runs, and the target fails if any part failed.
eco-signoff: eco
	@status=0; \
	  $(MAKE) --no-print-directory eco-signoff-run || status=1; \
	  $(MAKE) --no-print-directory eco-checks || status=1; \
	  exit $$status

eco-signoff-run:
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR)

eco-checks:
	@status=0; \
	  for target in eco-sdc eco-sdc-selftest eco-moves eco-moves-selftest eco-equivalence \
	      eco-equivalence-selftest; do \
	    $(MAKE) --no-print-directory $$target || { echo "$$target: FAIL"; status=1; }; \
	  done; \
	  $(MAKE) --no-print-directory check-targets TARGETS_DEF=$(ECO_DEF) TARGETS_SKIP= \
	    || { echo "check-targets: FAIL"; status=1; }; \
	  $(MAKE) --no-print-directory port-skew SKEW_DEF=$(ECO_DEF) SDC=$(ECO_SDC) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    || { echo "port-skew: FAIL"; status=1; }; \
	  exit $$status

# Aging figures of the ECO constraint files, read on the ECO netlist
eco-sdc:
	@test -f $(ECO_V) || { echo "eco_sdc: FAIL, no netlist $(ECO_V)"; exit 1; }
	@test -n "$(ECO_SDC_FILES)" || { echo "eco_sdc: FAIL, no constraint file"; exit 1; }
	@mkdir -p $(ECO_CHECKS_DIR)/eco_sdc
	@status=0; \
	  for sdc in $(ECO_SDC_FILES); do \
	    name=$$(basename $$sdc .sdc); \
	    PNR_DIR=$(ECO_CHECKS_DIR)/eco_sdc ECO_SDC=$$sdc ECO_SDC_NETLIST=$(ECO_V) ECO_SDC_OUT=$(ECO_CHECKS_DIR)/eco_sdc \
	      ECO_HOLD_PS=$(ECO_HOLD_PS) ECO_SLEW_PS=$(ECO_SLEW_PS) $(ECO_TIMER) -log $(ECO_CHECKS_DIR)/eco_sdc/$$name.log \
	      scripts/check_eco_sdc.tcl > $(ECO_CHECKS_DIR)/eco_sdc/$$name.out 2>&1; result=$$?; \
	    grep -E '^(PASS|FAIL) |^eco_sdc: ' $(ECO_CHECKS_DIR)/eco_sdc/$$name.out; \
	    if [ $$result -ne 0 ] || ! grep -q '^eco_sdc: PASS' $(ECO_CHECKS_DIR)/eco_sdc/$$name.out; then \
	      tail -n 3 $(ECO_CHECKS_DIR)/eco_sdc/$$name.out; status=1; fi; \
	  done; \
	  exit $$status

ECO_SDC_CASES = $(wildcard tests/cases/eco_sdc/*.sdc)
eco-sdc-selftest:
	@test -f $(ECO_V) || { echo "eco_sdc: FAIL, no netlist $(ECO_V)"; exit 1; }
	@for sdc in $(ECO_SDC_CASES) tests/cases/eco_sdc/missing.sdc; do \
	  if $(MAKE) --no-print-directory eco-sdc ECO_SDC_FILES=$$sdc \
	      ECO_CHECKS_DIR=$(ECO_CHECKS_DIR)/selftest/$$(basename $$sdc .sdc); then \
	    echo "eco_sdc passed $$sdc"; exit 1; fi; \
	done
	@echo "eco_sdc fails every bad constraint file, as it must"

# Moves against the base routed layout
ECO_LEFS = $(addprefix --lef ,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef))
eco-moves:
	python3 scripts/check_eco_moves.py --start $(FINAL_DEF) --eco $(ECO_DEF) $(ECO_LEFS)

ECO_MOVES_CASES = $(ECO_CHECKS_DIR)/selftest/eco_moves
eco-moves-selftest:
	python3 tests/cases/eco_moves/make_case.py $(ECO_MOVES_CASES)
	python3 scripts/check_eco_moves.py --start $(ECO_MOVES_CASES)/start.def --eco $(ECO_MOVES_CASES)/good.def $(ECO_LEFS)
	for case in moved removed macros registers; do \
	  if python3 scripts/check_eco_moves.py --start $(ECO_MOVES_CASES)/start.def \
	      --eco $(ECO_MOVES_CASES)/bad_$$case.def $(ECO_LEFS) > $(ECO_MOVES_CASES)/bad_$$case.log; then \
	    echo "check_eco_moves passed bad_$$case.def"; exit 1; fi; \
	  grep "^FAIL  $$case " $(ECO_MOVES_CASES)/bad_$$case.log || exit 1; \
	done
	@echo "check_eco_moves fails every bad case on its own item, as it must"

# ----------------------------------------------------------------------
# Hand-off views of the ECO
# ----------------------------------------------------------------------
# The hand-off rules take the constraint files from one folder, so the
# base files and the ECO files are laid side by side, each ECO file then
# sourcing its base file from its own folder.
ECO_FLAT_FILES = $(addprefix $(ECO_FLAT_SDC)/,$(notdir $(CONSTRAINTS) $(ECO_SDC_FILES)))

$(ECO_FLAT_SDC)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FLAT_SDC)/%.sdc: constraints/eco/%.sdc
	@mkdir -p $(@D)
	sed 's|\[file dirname \[info script\]\] \.\. |[file dirname [info script]] |' $< > $@
	@if grep -n '\.\. ' $@; then echo "$@: still sources a file of another folder"; rm -f $@; exit 1; fi

handoff-eco: eco $(ECO_FLAT_FILES)
	@$(ECO_AS_FINAL) handoff HANDOFF_DIR=$(HANDOFF_ECO_DIR) SDC=$(ECO_FLAT_SDC)/$(notdir $(ECO_SDC)) \
	  SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	  HANDOFF_CHECK_SDC="$(notdir $(ECO_SDC)) $(filter-out $(notdir $(ECO_SDC)),$(notdir $(ECO_SDC_FILES)))"

endif
