# ======================================================================
# Makefile   Build of the huchen_vrf block
# ======================================================================

BUILD   ?= build/huchen_vrf
NETLIST ?= $(BUILD)/synth/huchen_vrf.v
SDC     ?= constraints/huchen_vrf_func.sdc
PNR_DIR  = $(BUILD)/pnr
PICTURE  = doc/layout_placed.png

export BUILD NETLIST SDC PNR_DIR

.PHONY: all synth floorplan gpl place ci-flow picture clean FORCE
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
FLOORPLAN_INPUTS = flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                   flow/pdn.tcl $(wildcard flow/scan_swap.tcl) $(CONSTRAINTS)
GPL_INPUTS       = flow/settings.tcl flow/gpl.tcl $(wildcard flow/scan_stitch.tcl) $(CONSTRAINTS)
PLACE_INPUTS     = flow/settings.tcl flow/place.tcl $(CONSTRAINTS)

synth: $(NETLIST)
floorplan: $(PNR_DIR)/floorplan.def
gpl: $(PNR_DIR)/gpl.def
place: $(PNR_DIR)/place.def
ci-flow: gpl

$(PNR_DIR)/floorplan.hash: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR_SETTINGS))
$(PNR_DIR)/gpl.hash: FORCE
	$(call stamp,$(GPL_INPUTS),$(PNR_SETTINGS))
$(PNR_DIR)/place.hash: FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR_SETTINGS))

$(PNR_DIR)/floorplan.def: $(PNR_DIR)/floorplan.hash $(NETLIST)
	$(call run_pnr,floorplan)

$(PNR_DIR)/gpl.def: $(PNR_DIR)/gpl.hash $(PNR_DIR)/floorplan.def
	$(call run_pnr,gpl)

$(PNR_DIR)/gpl.v $(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/gpl.def ;

$(PNR_DIR)/place.def: $(PNR_DIR)/place.hash $(PNR_DIR)/gpl.def
	$(call run_pnr,place)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
picture: $(PICTURE)

$(PNR_DIR)/picture.hash: FORCE
	$(call stamp,flow/picture.tcl,openroad)

$(PICTURE): $(PNR_DIR)/picture.hash $(PNR_DIR)/place.def
	@mkdir -p $(PNR_DIR)/logs
	PICTURE_DEF=$(PNR_DIR)/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 2 \
	  -log $(PNR_DIR)/logs/picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)
