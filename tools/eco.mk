# ===========================================================================
# eco.mk   Tool calls of the ECO revision's checks
# ===========================================================================

BUILD             ?= build/huchen_vrf
FINAL_DIR         ?= $(BUILD)/final
ECO_DIR           ?= $(BUILD)/eco
ECO_CHECK_THREADS ?= 2
ECO_EQ_THREADS    ?= 3
ECO_EQ_WALL_S     ?= 3600

# ---------------------------------------------------------------------------
# Constraint figures
# ---------------------------------------------------------------------------
# Timer of scripts/check_eco_sdc.tcl, which takes its files from the
# environment and its log after -log
ECO_TIMER := laypnr -exit -no_init -no_splash -threads $(ECO_CHECK_THREADS)

# ---------------------------------------------------------------------------
# Equivalence with the base netlist
# ---------------------------------------------------------------------------
# The ECO adds and resizes buffers only, so its netlist is compared with
# the base netlist register by register, in every mode. eqcheck refuses
# paths through a symbolic link and inputs in its own folder, so it runs
# in the real build folder with its inputs in in/.
ECO_EQ_DIR := $(shell realpath -m $(ECO_DIR))/eqcheck

.PHONY: eco-equivalence eco-equivalence-inputs eco-equivalence-selftest
eco-equivalence: eco-equivalence-inputs
	@$(MAKE) --no-print-directory $(ECO_EQ_DIR)/passed

# The netlists are read where they lie and are no prerequisites, so that
# no layout stage is started from here. A copy is renewed only when its
# content changed, and a missing netlist fails the check.
eco-equivalence-inputs:
	@mkdir -p $(ECO_EQ_DIR)/in
	@for pair in $(FINAL_DIR)/huchen_vrf.v:base.v $(ECO_DIR)/huchen_vrf.v:eco.v; do \
	  source=$${pair%%:*}; copy=$(ECO_EQ_DIR)/in/$${pair##*:}; \
	  test -s $$source || { echo "eco_equivalence: FAIL, no netlist $$source"; exit 1; }; \
	  cmp -s $$source $$copy || cp $$source $$copy; \
	done

# $(call eco_eq_job,CANDIDATE) writes the job for in/CANDIDATE.
define eco_eq_job
	libs=""; for lib in $(EQ_LIBS); do libs="$$libs'$$lib', "; done; \
	{ echo "input_paths: ['in/base.v', 'in/$(1)']"; \
	  echo "verilog_design1_top: 'huchen_vrf'"; \
	  echo "verilog_design2_top: 'huchen_vrf'"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: $(ECO_EQ_WALL_S)"; \
	  echo "threads: $(ECO_EQ_THREADS)"; \
	  echo "report_json: 'out/report.json'"; \
	  echo "log_file: 'out/eqcheck.log'"; }
endef

$(ECO_EQ_DIR)/job.yaml: tools/eco.mk
	mkdir -p $(@D)
	$(call eco_eq_job,eco.v) > $@

# Only exit 0 passes: 2 (no answer) can hide a real difference.
$(ECO_EQ_DIR)/passed: $(ECO_EQ_DIR)/job.yaml $(ECO_EQ_DIR)/in/base.v $(ECO_EQ_DIR)/in/eco.v
	rm -f $@
	mkdir -p $(ECO_EQ_DIR)/out
	cd $(ECO_EQ_DIR) && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$?; \
	  grep -E 'Verdict|suspect' out/run.txt | head -20; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, see $(ECO_EQ_DIR)/out/run.txt"; exit 1; fi
	touch $@

# The same job on a copy of the ECO netlist with one inverter turned into
# a buffer must end with exit 1.
ECO_EQ_CASE := $(shell realpath -m $(ECO_DIR))/selftest/eqcheck
eco-equivalence-selftest: eco-equivalence-inputs
	rm -rf $(ECO_EQ_CASE)
	mkdir -p $(ECO_EQ_CASE)/in $(ECO_EQ_CASE)/out
	cp $(ECO_EQ_DIR)/in/base.v $(ECO_EQ_CASE)/in/base.v
	python3 tests/cases/eco_equivalence/make_case.py $(ECO_EQ_DIR)/in/eco.v $(ECO_EQ_CASE)/in/changed.v
	$(call eco_eq_job,changed.v) > $(ECO_EQ_CASE)/job.yaml
	cd $(ECO_EQ_CASE) && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$?; \
	  grep -E 'Verdict' out/run.txt | head -5; \
	  if [ $$status -ne 1 ]; then echo "eqcheck: exit $$status on the changed netlist, not 1"; exit 1; fi
	@echo "eco equivalence fails on the changed netlist, as it must"
