# ====================================================================
# synth.mk   Synthesis rule for huchen_vrf
# ====================================================================

BUILD             ?= build/huchen_vrf
SYNTH_DIR         ?= $(BUILD)/synth
SYNTH_QUEUE_DEPTH ?=

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RTL      := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC      := constraints/huchen_vrf_func.sdc constraints/huchen_vrf_common.sdc /opt/signoff/sdc.tcl
SYNTH_PLATFORM := $(FLOW_HOME)/platforms/asap7
SYNTH_KIT      := $(sort $(wildcard $(SYNTH_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*)) \
                  $(SYNTH_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
                  $(SYNTH_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(SYNTH_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(SYNTH_PLATFORM)/lef/fakeram_256x128.lef \
                  $(SYNTH_PLATFORM)/setRC.tcl
SYNTH_INPUTS   := $(SYNTH_SCRIPT) $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_KIT)

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

SYNTH_STAMP   := $(SYNTH_DIR)/inputs.sha
SYNTH_NETLIST := $(SYNTH_DIR)/huchen_vrf.v
SYNTH_OUTPUTS := $(SYNTH_NETLIST) \
                 $(SYNTH_DIR)/huchen_vrf.sdc \
                 $(SYNTH_DIR)/huchen_vrf_common.sdc \
                 $(SYNTH_DIR)/huchen_vrf.registers.tsv \
                 $(SYNTH_DIR)/reports/summary.txt

# --------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------

.PHONY: synth synth-inputs

synth: $(SYNTH_NETLIST)

# The stamp holds the hashes of every input and is rewritten only when
# they differ, so synthesis follows content and not file dates.
$(SYNTH_STAMP): synth-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && echo "QUEUE_DEPTH=$(SYNTH_QUEUE_DEPTH)" && gatesyn --version; } \
	    > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_OUTPUTS) &: $(SYNTH_STAMP)
	rm -rf $(SYNTH_OUTPUTS) $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_QUEUE_DEPTH) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log
