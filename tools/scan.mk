# ===========================================================================
# scan.mk   Scan shift simulation and floorplan target checks
# ===========================================================================

BUILD          ?= build/huchen_vrf
PNR_DIR        ?= $(BUILD)/pnr
PLACED_NETLIST ?= $(PNR_DIR)/gpl.v
PLACED_DEF     ?= $(PNR_DIR)/place.def
SCAN_CHAINS    ?= $(PNR_DIR)/scan_chains.txt
SCAN_DIR       ?= $(BUILD)/scan
SIM_THREADS    ?= 3

SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7
SCAN_MODELS   := $(SCAN_PLATFORM)/verilog/stdcell
SCAN_MACROS   := $(SCAN_PLATFORM)/verilog/fakeram_256x128.v
SCAN_SIM      := poppy sim --top scan_shift_tb -nospecify --seed 1 --threads $(SIM_THREADS)

.PHONY: scan-shift scan-shift-selftest check-floorplan check-floorplan-selftest scan-checks

scan-checks: scan-shift scan-shift-selftest check-floorplan check-floorplan-selftest

# ---------------------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------------------
scan-shift: $(PLACED_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(PLACED_NETLIST) \
	  --models $(SCAN_MODELS) --macro-models $(SCAN_MACROS) --out $(SCAN_DIR)/shift
	$(SCAN_SIM) -f $(SCAN_DIR)/shift/files.f > $(SCAN_DIR)/shift/sim.log 2>&1; status=$$?; \
	  grep '^scan shift' $(SCAN_DIR)/shift/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(SCAN_DIR)/shift/sim.log; then \
	    echo "scan shift failed, see $(SCAN_DIR)/shift/sim.log"; exit 1; fi

# The same run on a copy with one flop bypassed has to fail with mismatches.
scan-shift-selftest: $(PLACED_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)/broken
	python3 tests/cases/scan_broken_chain.py $(PLACED_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/broken/netlist.v
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_DIR)/broken/netlist.v \
	  --models $(SCAN_MODELS) --macro-models $(SCAN_MACROS) --out $(SCAN_DIR)/broken
	if $(SCAN_SIM) -f $(SCAN_DIR)/broken/files.f > $(SCAN_DIR)/broken/sim.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	grep -q 'scan shift: FAIL' $(SCAN_DIR)/broken/sim.log
	grep '^scan shift: [0-9]* comparisons' $(SCAN_DIR)/broken/sim.log
	echo "scan shift fails on the broken chain, as it must"

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------
check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl --chains $(SCAN_CHAINS)

# Each bad case must fail on its own item, and the good case must pass.
FLOORPLAN_CASES := tests/cases/floorplan
check-floorplan-selftest:
	mkdir -p $(SCAN_DIR)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/good.def \
	  --settings $(FLOORPLAN_CASES)/settings.tcl --chains $(FLOORPLAN_CASES)/scan_chains.txt
	for case in orientation pin_edge chain_clock scan_enable; do \
	  if python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/bad_$$case.def \
	      --settings $(FLOORPLAN_CASES)/settings.tcl --chains $(FLOORPLAN_CASES)/scan_chains.txt \
	      > $(SCAN_DIR)/floorplan_$$case.log; then \
	    echo "check_floorplan passed bad_$$case.def"; exit 1; fi; \
	  grep '^FAIL' $(SCAN_DIR)/floorplan_$$case.log; \
	done
