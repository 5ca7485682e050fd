# ======================================================================
# pnr.mk   Place-and-route tool invocation
# ======================================================================

PNR_TOOL    ?= laypnr
PNR_HOOKS   ?= tools/pnr_hooks.tcl
export PNR_HOOKS
PNR_THREADS ?= 6
PNR_COMMAND  = $(call pnr_command,$(PNR_THREADS))

# $(call pnr_command,THREADS) runs a Tcl script given after -log LOG.
pnr_command  = $(PNR_TOOL) -exit -no_init -no_splash -threads $(1)
PNR_SETTINGS = $(PNR_COMMAND) $(shell $(PNR_TOOL) --version 2>/dev/null | head -n 1)

# Runs flow/STAGE.tcl from the project root with its log in the build
# folder, and shows the end of the log when the stage fails.
define run_pnr
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@echo "$(1): $(PNR_DIR)/logs/$(1).log"
	@$(PNR_COMMAND) -log $(PNR_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef
