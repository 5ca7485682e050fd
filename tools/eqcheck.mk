# ===========================================================================
# eqcheck.mk   Equivalence of the stitched netlist with the RTL
# ===========================================================================

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs in in/.
BUILD          ?= build/huchen_vrf
SYNTH_DIR      ?= $(BUILD)/synth
PNR_DIR        ?= $(BUILD)/pnr
PLACED_NETLIST ?= $(PNR_DIR)/gpl.v
EQ_THREADS     ?= 3
EQ_WALL_S      ?= 3600

EQ_DIR    := $(shell realpath -m $(BUILD))/eqcheck
EQ_INPUTS := $(EQ_DIR)/in
EQ_RTL    := $(sort $(wildcard rtl/*.sv))
EQ_LIBS   := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
               $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: equivalence
equivalence: $(EQ_DIR)/passed

# Reference without the scan outputs, which the RTL ties low
$(EQ_INPUTS)/ref.v: $(EQ_RTL)
	mkdir -p $(EQ_INPUTS)
	gatesyn ref --top huchen_vrf $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_INPUTS)/findings.txt -o $@ $(EQ_RTL)

$(EQ_INPUTS)/net.v: $(PLACED_NETLIST)
	mkdir -p $(EQ_INPUTS)
	python3 tools/eqcheck_netlist.py $< $@ --top huchen_vrf --remove-port scan_out

$(EQ_INPUTS)/st: $(SYNTH_DIR)/stages
	rm -rf $@
	mkdir -p $(EQ_INPUTS)
	cp -rL $< $@

# An x in the RTL (findings x, undriven, full_case, parallel_case) may take
# any value in the netlist.
$(EQ_DIR)/job.yaml: $(EQ_INPUTS)/ref.v tools/eqcheck.mk
	golden_x=free; libs=""; \
	for lib in $(EQ_LIBS); do libs="$$libs'$$lib', "; done; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_INPUTS)/findings.txt; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'huchen_vrf'"; \
	  echo "verilog_design2_top: 'huchen_vrf'"; \
	  echo "liberty_files: [$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/st']"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "report_json: 'out/report.json'"; \
	  echo "log_file: 'out/eqcheck.log'"; } > $@

# Only exit 0 passes: 2 (no answer) can hide a real difference.
$(EQ_DIR)/passed: $(EQ_DIR)/job.yaml $(EQ_INPUTS)/ref.v $(EQ_INPUTS)/net.v $(EQ_INPUTS)/st
	rm -f $@
	mkdir -p $(EQ_DIR)/out
	cd $(EQ_DIR) && eqcheck --config job.yaml > out/run.txt 2>&1; status=$$?; \
	  grep -E 'Verdict|suspect' out/run.txt | head -20; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, see $(EQ_DIR)/out/run.txt"; exit 1; fi
	touch $@
