# ===========================================================================
# checks.mk   Size, port skew and four-state reset checks
# ===========================================================================

BUILD         ?= build/huchen_vrf
PNR_DIR       ?= $(BUILD)/pnr
NETLIST       ?= $(BUILD)/synth/huchen_vrf.v
SDC           ?= constraints/huchen_vrf_func.sdc
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 2

# Hold buffers are judged only after the clock tree, so give TARGETS_SKIP=
# with a routed DEF.
TARGETS_DEF   ?= $(PNR_DIR)/place.def
TARGETS_SKIP  ?= hold=placed before the clock tree, which hold repair follows
SKEW_DEF      ?= $(PNR_DIR)/cts.def
SKEW_SPEF     ?=
XPROP_NETLIST ?= $(NETLIST)

CHECK_KIT     := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS    := $(addprefix --lef ,$(wildcard $(CHECK_KIT)/lef/*.lef))
CHECK_TIMER   := laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
XPROP_SIM     := poppy sim --top xprop_tb -nospecify --seed 1 --threads $(CHECK_THREADS)
XPROP_RTL     := $(sort $(wildcard rtl/*.sv))

# The kit's cell models are written for each Vt that a design names, as
# for the scan shift run. The RTL needs them for its clock gate and reset
# bypass cells.
define cell_models
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import scan_shift, pathlib; \
	  scan_shift.write_models(sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3]))' \
	  $(CHECK_KIT)/verilog/stdcell $(1) $(2)
endef

# Runs the simulation into LOG and passes only on its verdict line.
define run_xprop
	$(XPROP_SIM) $(1) > $(2) 2>&1; status=$$?; \
	  grep -h 'xprop: ' $(2) | tail -n 1; \
	  if [ $$status -ne 0 ] || ! grep -q '^xprop: PASS' $(2); then echo "see $(2)"; exit 1; fi
endef

.PHONY: bench-probes bench-probes-selftest \
        check-targets check-targets-selftest port-skew port-skew-selftest \
        xprop-rtl xprop-netlist xprop-selftest project-checks

project-checks: check-targets check-targets-selftest port-skew-selftest \
                xprop-rtl xprop-netlist xprop-selftest

# ---------------------------------------------------------------------------
# Size targets
# ---------------------------------------------------------------------------
# The DEF is read where it lies and is no prerequisite, so that no layout
# stage is started from here. A missing DEF fails the check.
check-targets:
	python3 scripts/check_targets.py --def $(TARGETS_DEF) $(CHECK_LEFS) \
	  $(if $(TARGETS_SKIP),--skip "$(TARGETS_SKIP)")

TARGETS_CASES := $(CHECKS_DIR)/selftest/targets
check-targets-selftest:
	python3 tests/cases/targets/make_cases.py $(TARGETS_CASES)
	python3 scripts/check_targets.py --def $(TARGETS_CASES)/good.def $(CHECK_LEFS) --planned-cells 400
	for case in utilization aspect slvt hold cells; do \
	  if python3 scripts/check_targets.py --def $(TARGETS_CASES)/bad_$$case.def $(CHECK_LEFS) \
	      --planned-cells 400 > $(TARGETS_CASES)/bad_$$case.log; then \
	    echo "check_targets passed bad_$$case.def"; exit 1; fi; \
	  grep "^FAIL  $$case " $(TARGETS_CASES)/bad_$$case.log || exit 1; \
	done
	if python3 scripts/check_targets.py --def $(TARGETS_CASES)/bad_master.def $(CHECK_LEFS) \
	    > $(TARGETS_CASES)/bad_master.log; then echo "check_targets passed an unknown master"; exit 1; fi
	grep '^FAIL  read' $(TARGETS_CASES)/bad_master.log
	python3 scripts/check_targets.py --def $(TARGETS_CASES)/bad_hold.def $(CHECK_LEFS) --planned-cells 400 \
	  --skip "hold=placed before the clock tree" | grep '^N/A   hold '
	@echo "check_targets fails every bad case on its own item, as it must"

# ---------------------------------------------------------------------------
# Port register skew
# ---------------------------------------------------------------------------
port-skew:
	@mkdir -p $(CHECKS_DIR)/port_skew
	SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$(SKEW_SPEF) SDC=$(SDC) PNR_DIR=$(CHECKS_DIR)/port_skew \
	  $(CHECK_TIMER) -log $(CHECKS_DIR)/port_skew/port_skew.log scripts/port_skew.tcl \
	  > $(CHECKS_DIR)/port_skew/port_skew.out 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^ +[-+][0-9]|^port_skew' $(CHECKS_DIR)/port_skew/port_skew.out; \
	  if [ $$status -ne 0 ]; then tail -n 3 $(CHECKS_DIR)/port_skew/port_skew.out; exit 1; fi

SKEW_CASES := $(CHECKS_DIR)/selftest/port_skew
port-skew-selftest:
	python3 tests/cases/port_skew/make_case.py $(SKEW_CASES)
	$(MAKE) --no-print-directory port-skew SKEW_DEF=$(SKEW_CASES)/balanced.def SKEW_SPEF= \
	  SDC=tests/cases/port_skew/case.sdc CHECKS_DIR=$(SKEW_CASES)/balanced
	if $(MAKE) --no-print-directory port-skew SKEW_DEF=$(SKEW_CASES)/skewed.def SKEW_SPEF= \
	    SDC=tests/cases/port_skew/case.sdc CHECKS_DIR=$(SKEW_CASES)/skewed; then \
	  echo "port_skew passed the skewed tree"; exit 1; fi
	grep -q '^port_skew: FAIL' $(SKEW_CASES)/skewed/port_skew/port_skew.out
	@echo "port_skew fails on the skewed tree, as it must"

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------
# The bank model starts unknown in every row. Rows that are read before
# they are written carry unknown data through the read path, which the
# run keeps on purpose.
xprop-rtl:
	@mkdir -p $(CHECKS_DIR)/xprop
	cat $(XPROP_RTL) > $(CHECKS_DIR)/xprop/rtl_all.sv
	$(call cell_models,$(CHECKS_DIR)/xprop/rtl_all.sv,$(CHECKS_DIR)/xprop/cells_rtl.v)
	$(call run_xprop,tb/xprop_tb.sv tb/fakeram_256x128.sv $(CHECKS_DIR)/xprop/cells_rtl.v $(XPROP_RTL),$(CHECKS_DIR)/xprop/rtl.log)

xprop-netlist:
	@mkdir -p $(CHECKS_DIR)/xprop
	@test -f $(XPROP_NETLIST) || { echo "xprop: FAIL, no netlist $(XPROP_NETLIST)"; exit 1; }
	$(call cell_models,$(XPROP_NETLIST),$(CHECKS_DIR)/xprop/cells_netlist.v)
	$(call run_xprop,tb/xprop_tb.sv tb/fakeram_256x128.sv $(CHECKS_DIR)/xprop/cells_netlist.v $(XPROP_NETLIST),$(CHECKS_DIR)/xprop/netlist.log)

XPROP_CASE := $(CHECKS_DIR)/selftest/xprop
xprop-selftest:
	@mkdir -p $(XPROP_CASE)
	python3 tests/cases/xprop/make_case.py rtl $(XPROP_CASE)/rtl
	$(call cell_models,rtl/vrf_clock_gate.sv,$(XPROP_CASE)/cells_rtl.v)
	if $(XPROP_SIM) tb/xprop_tb.sv tb/fakeram_256x128.sv $(XPROP_CASE)/cells_rtl.v \
	    $(XPROP_CASE)/rtl/*.sv > $(XPROP_CASE)/sim.log 2>&1; then \
	  echo "xprop passed a write buffer without reset"; exit 1; fi
	grep -m 3 '^XPROP FAIL.*unknown.*ex_wr_ready' $(XPROP_CASE)/sim.log
	grep -q 'xprop: FAIL' $(XPROP_CASE)/sim.log
	@echo "xprop fails on the unreset write buffer, as it must"

# ---------------------------------------------------------------------------
# Bench with RTL probes
# ---------------------------------------------------------------------------
# The sign-off command runs the bench on a flat netlist too, so the checks
# that look inside the bridge are compiled only with VRF_RTL_PROBES. Every
# run of design.json runs here with them on the RTL, and a run passes only
# with its verdict line and the probes' summary line.
PROBE_DIR   ?= $(CHECKS_DIR)/probes
PROBE_SIM   := poppy sim --top huchen_vrf_tb --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS)
PROBE_FILES  = $(PROBE_DIR)/cells_rtl.v tb/fakeram_256x128.sv $(XPROP_RTL) tb/vrf_model.sv tb/huchen_vrf_tb.sv
PROBE_RUNS  := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# $(call run_probes,DEFINES,DIR) runs every bench line into DIR.
define run_probes
	@mkdir -p $(2)
	@$(PROBE_RUNS) > $(2)/runs.txt || exit 1
	@test -s $(2)/runs.txt || { echo "bench probes: FAIL, no runs in design.json"; exit 1; }
	@status=0; count=0; \
	  while read -r args; do \
	    count=$$((count + 1)); log=$(2)/run$$count.log; \
	    $(PROBE_SIM) $(1) $(PROBE_FILES) $$args > $$log 2>&1; result=$$?; \
	    if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^RTL probes: ' $$log; then \
	      echo "PASS  $$args: $$(grep -h '^RTL probes: ' $$log)"; \
	    else echo "FAIL  $$args, see $$log"; status=1; fi; \
	  done < $(2)/runs.txt; \
	  if [ $$status -ne 0 ]; then echo "bench probes: FAIL"; exit 1; fi; \
	  echo "bench probes: PASS, $$count runs"
endef

bench-probes:
	@mkdir -p $(PROBE_DIR)
	cat $(XPROP_RTL) > $(PROBE_DIR)/rtl_all.sv
	$(call cell_models,$(PROBE_DIR)/rtl_all.sv,$(PROBE_DIR)/cells_rtl.v)
	$(call run_probes,-DVRF_RTL_PROBES,$(PROBE_DIR))

# Without the define the probes are missing, and the check must fail.
bench-probes-selftest: bench-probes
	@if $(MAKE) --no-print-directory bench-probes-unprobed > $(PROBE_DIR)/selftest.log 2>&1; then \
	  echo "bench probes passed without the probes"; exit 1; fi
	@grep -c '^FAIL ' $(PROBE_DIR)/selftest.log | sed 's/^/bench probes: without the probes, runs failed: /'

.PHONY: bench-probes-unprobed
bench-probes-unprobed:
	$(call run_probes,,$(PROBE_DIR)/selftest)

# ---------------------------------------------------------------------------
# Bridge reset phases
# ---------------------------------------------------------------------------
# The bench forces first synchronizer stages by name, so it runs on the RTL
# alone. A run passes only with exit 0 and its verdict line.
BRIDGE_DIR   ?= $(CHECKS_DIR)/bridge_reset
BRIDGE_SIM   := timeout 600 poppy sim --top bridge_reset_tb --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS)
BRIDGE_PATCH := tests/cases/bridge_reset/no_core_held_drop.patch

.PHONY: bridge-reset bridge-reset-selftest

bridge-reset:
	@mkdir -p $(BRIDGE_DIR)
	cat $(XPROP_RTL) > $(BRIDGE_DIR)/rtl_all.sv
	$(call cell_models,$(BRIDGE_DIR)/rtl_all.sv,$(BRIDGE_DIR)/cells_rtl.v)
	@$(BRIDGE_SIM) tb/bridge_reset_tb.sv tb/fakeram_256x128.sv $(BRIDGE_DIR)/cells_rtl.v $(XPROP_RTL) \
	  > $(BRIDGE_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -h '^bridge reset: ' $(BRIDGE_DIR)/rtl.log; \
	  grep -h '^BRIDGE RESET \(PASS\|FAIL\)' $(BRIDGE_DIR)/rtl.log || echo "BRIDGE RESET FAIL: no verdict, exit $$status"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BRIDGE RESET PASS, ' $(BRIDGE_DIR)/rtl.log; then \
	    grep -h '^BRIDGE RESET CHECK FAIL' $(BRIDGE_DIR)/rtl.log | head -n 20; echo "see $(BRIDGE_DIR)/rtl.log"; exit 1; fi

# The patch takes out the drop of a write that only the core holds, and the
# bench must fail on it.
BRIDGE_CASE := $(BRIDGE_DIR)/selftest
bridge-reset-selftest:
	rm -rf $(BRIDGE_CASE)
	mkdir -p $(BRIDGE_CASE)/rtl
	cp $(XPROP_RTL) $(BRIDGE_CASE)/rtl/
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BRIDGE_CASE) -p1 < $(BRIDGE_PATCH)
	cat $(BRIDGE_CASE)/rtl/*.sv > $(BRIDGE_CASE)/rtl_all.sv
	$(call cell_models,$(BRIDGE_CASE)/rtl_all.sv,$(BRIDGE_CASE)/cells_rtl.v)
	@$(BRIDGE_SIM) tb/bridge_reset_tb.sv tb/fakeram_256x128.sv $(BRIDGE_CASE)/cells_rtl.v $(BRIDGE_CASE)/rtl/*.sv \
	  > $(BRIDGE_CASE)/sim.log 2>&1; \
	  grep -h '^BRIDGE RESET \(PASS\|FAIL\)' $(BRIDGE_CASE)/sim.log || { echo "no verdict, see $(BRIDGE_CASE)/sim.log"; exit 1; }; \
	  grep -q '^BRIDGE RESET FAIL: ' $(BRIDGE_CASE)/sim.log || { echo "bridge reset passed without the core-held drop"; exit 1; }
	@grep -h '^BRIDGE RESET CHECK FAIL.*(held by the core after an APB reset.*STATUS reads .0. (CORE_RESET DROPPED PENDING), expected .1.$$' \
	  $(BRIDGE_CASE)/sim.log | head -n 3 | grep . || { echo "bridge reset failed, but not on DROPPED"; exit 1; }
	@echo "bridge reset fails without the core-held drop, as it must"
