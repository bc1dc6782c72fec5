# ======================================================================
# Makefile  Bateleur-RFE implementation flow
# ======================================================================

THREADS ?= 6
BUILD   := build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    := /tmp
export THREADS
export RFE_LIB_DIR := $(BUILD)/lib

OPENROAD := openroad -exit -no_init
YOSYS    := yosys
PLATFORM := $(FLOW_HOME)/platforms/asap7

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

TILE_RTL := $(call design_files,designs/rfe_tile.json)
TOP_RTL  := $(call design_files,design.json)

COMMON := flow/common.tcl

.PHONY: all tile top clean-tile clean-top check-floorplan early ci signoff handoff FORCE
.PHONY: tile-synth tile-scan tile-floorplan tile-pdn tile-place tile-abstract
.PHONY: top-synth top-scan top-floorplan top-pdn top-place

all: tile top

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stamp holds the digests of a stage's inputs and is rewritten only when
# they change, so a stage reruns on an edit and not on a touched file.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# Runs one tool into a log and shows the log's end when it fails.
define run_logged
@echo "$(notdir $(basename $@)): $(1)"
@$(2) > $(basename $@).log 2>&1 || (tail -40 $(basename $@).log; exit 1)
endef

# ----------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------
LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIBS := $(addprefix $(RFE_LIB_DIR)/,$(LIB_NAMES))

$(RFE_LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]; then zcat $(PLATFORM)/lib/NLDM/$*.lib.gz > $@; \
	else cp $(PLATFORM)/lib/NLDM/$*.lib $@; fi

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------
T             := $(BUILD)/tile
TILE_SETTINGS := flow/config/rfe_tile.tcl
TILE_ENV      := RFE_SETTINGS=$(TILE_SETTINGS)

tile: tile-place tile-abstract
tile-synth:     $(T)/1_synth.v
tile-scan:      $(T)/2_scan.odb
tile-floorplan: $(T)/3_floorplan.odb
tile-pdn:       $(T)/4_pdn.odb
tile-place:     $(T)/5_place.odb
tile-abstract:  $(T)/rfe_tile.lef $(T)/rfe_tile_SS.lib $(T)/rfe_tile_TT.lib $(T)/rfe_tile_FF.lib

$(T)/1_synth.stamp: $(TILE_RTL) designs/rfe_tile.json flow/synth.tcl $(TILE_SETTINGS) FORCE
	$(content_stamp)
$(T)/1_synth.v: $(T)/1_synth.stamp | $(LIBS)
	$(call run_logged,yosys,$(TILE_ENV) RFE_FILES="$(TILE_RTL)" RFE_OUT=$@ $(YOSYS) -c flow/synth.tcl)

$(T)/2_scan.stamp: $(T)/1_synth.v flow/scan.tcl $(COMMON) $(TILE_SETTINGS) constraints/rfe_tile.sdc FORCE
	$(content_stamp)
$(T)/2_scan.odb: $(T)/2_scan.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_NETLIST=$(@D)/1_synth.v RFE_OUT=$@ $(OPENROAD) flow/scan.tcl)

$(T)/3_floorplan.stamp: $(T)/2_scan.odb flow/floorplan_tile.tcl $(COMMON) $(TILE_SETTINGS) FORCE
	$(content_stamp)
$(T)/3_floorplan.odb: $(T)/3_floorplan.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/2_scan.odb RFE_OUT=$@ $(OPENROAD) flow/floorplan_tile.tcl)

$(T)/4_pdn.stamp: $(T)/3_floorplan.odb flow/pdn_tile.tcl $(COMMON) $(TILE_SETTINGS) FORCE
	$(content_stamp)
$(T)/4_pdn.odb: $(T)/4_pdn.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/3_floorplan.odb RFE_OUT=$@ $(OPENROAD) flow/pdn_tile.tcl)

$(T)/5_place.stamp: $(T)/4_pdn.odb flow/place.tcl $(COMMON) $(TILE_SETTINGS) constraints/rfe_tile.sdc FORCE
	$(content_stamp)
$(T)/5_place.odb: $(T)/5_place.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/4_pdn.odb RFE_OUT=$@ $(OPENROAD) flow/place.tcl)

# Each corner's view is written in a session of its own, so that no view
# takes another corner's clock-to-output.
$(T)/abstract.stamp: $(T)/5_place.odb flow/abstract.tcl $(COMMON) $(TILE_SETTINGS) constraints/rfe_tile.sdc FORCE
	$(content_stamp)
$(T)/rfe_tile.lef $(T)/rfe_tile_SS.lib &: $(T)/abstract.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/5_place.odb RFE_CORNER=SS RFE_LEF=$(T)/rfe_tile.lef RFE_OUT=$(T)/rfe_tile_SS.lib $(OPENROAD) flow/abstract.tcl)
$(T)/rfe_tile_%.lib: $(T)/abstract.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/5_place.odb RFE_CORNER=$* RFE_OUT=$@ $(OPENROAD) flow/abstract.tcl)

clean-tile:
	rm -rf $(T)

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
P            := $(BUILD)/top
TOP_SETTINGS := flow/config/rfe_top.tcl
# The top is floorplanned, placed and routed against the routed tile's
# views, so that its layout holds the abstract that sign-off compares with
# the tile's GDS. CI, which does not route the tile, names the placed
# tile's views (TOP_PLACE_VIEWS=build/tile/rfe_tile) to reach the top's
# power grid.
TOP_PLACE_VIEWS ?= $(T)/9_final
TOP_ENV      := RFE_SETTINGS=$(TOP_SETTINGS) RFE_TILE_VIEWS=$(TOP_PLACE_VIEWS)
TILE_VIEWS   := $(TOP_PLACE_VIEWS).lef $(TOP_PLACE_VIEWS)_SS.lib $(TOP_PLACE_VIEWS)_TT.lib $(TOP_PLACE_VIEWS)_FF.lib

top: top-place
top-synth:     $(P)/1_synth.v
top-scan:      $(P)/2_scan.odb
top-floorplan: $(P)/3_floorplan.odb
top-pdn:       $(P)/4_pdn.odb
top-place:     $(P)/5_place.odb

$(P)/1_synth.stamp: $(TOP_RTL) design.json flow/synth.tcl $(TOP_SETTINGS) FORCE
	$(content_stamp)
$(P)/1_synth.v: $(P)/1_synth.stamp | $(LIBS)
	$(call run_logged,yosys,$(TOP_ENV) RFE_FILES="$(TOP_RTL)" RFE_OUT=$@ $(YOSYS) -c flow/synth.tcl)

$(P)/2_scan.stamp: $(P)/1_synth.v $(TILE_VIEWS) flow/scan.tcl $(COMMON) $(TOP_SETTINGS) constraints/rfe_top.sdc FORCE
	$(content_stamp)
$(P)/2_scan.odb: $(P)/2_scan.stamp
	$(call run_logged,openroad,$(TOP_ENV) RFE_NETLIST=$(@D)/1_synth.v RFE_OUT=$@ $(OPENROAD) flow/scan.tcl)

$(P)/3_floorplan.stamp: $(P)/2_scan.odb flow/floorplan_top.tcl flow/macro_tracks.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	$(content_stamp)
$(P)/3_floorplan.odb: $(P)/3_floorplan.stamp
	$(call run_logged,openroad,$(TOP_ENV) RFE_IN=$(P)/2_scan.odb RFE_OUT=$@ $(OPENROAD) flow/floorplan_top.tcl)

$(P)/4_pdn.stamp: $(P)/3_floorplan.odb flow/pdn_top.tcl $(COMMON) $(TOP_SETTINGS) FORCE
	$(content_stamp)
$(P)/4_pdn.odb: $(P)/4_pdn.stamp
	$(call run_logged,openroad,$(TOP_ENV) RFE_IN=$(P)/3_floorplan.odb RFE_OUT=$@ $(OPENROAD) flow/pdn_top.tcl)

$(P)/5_place.stamp: $(P)/4_pdn.odb flow/place.tcl $(COMMON) $(TOP_SETTINGS) constraints/rfe_top.sdc FORCE
	$(content_stamp)
$(P)/5_place.odb: $(P)/5_place.stamp
	$(call run_logged,openroad,$(TOP_ENV) RFE_IN=$(P)/4_pdn.odb RFE_OUT=$@ $(OPENROAD) flow/place.tcl)

clean-top:
	rm -rf $(P)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# The check must also reject a settings file with a wrong pin order and
# layer, so a check that cannot fail does not pass unseen.
# The tile's pin order file, south to north along its spine edge, is a
# hand-off view. The top's check holds the tile abstract and every tile
# instance to it, and must reject a file with two pins swapped.
$(T)/rfe_tile.pins.tsv: $(T)/3_floorplan.odb scripts/tile_pin_order.py
	openroad -exit -no_init -python scripts/tile_pin_order.py $< $@ > $@.log 2>&1 || (cat $@.log; exit 1)

check-floorplan: $(T)/5_place.odb $(P)/4_pdn.odb $(T)/rfe_tile.pins.tsv
	openroad -exit -no_init -python scripts/check_floorplan.py tile $(T)/5_place.odb $(TILE_SETTINGS) $(T)/2_scan.json
	openroad -exit -no_init -python scripts/check_floorplan.py top $(P)/4_pdn.odb $(TOP_SETTINGS) $(T)/rfe_tile.pins.tsv
	@awk 'NR == 4 { held = $$0; next } NR == 5 { print; print held; next } { print }' $(T)/rfe_tile.pins.tsv > $(P)/pins_swapped.tsv
	@if openroad -exit -no_init -python scripts/check_floorplan.py top $(P)/4_pdn.odb $(TOP_SETTINGS) \
	    $(P)/pins_swapped.tsv > $(P)/check_bad_pins.log 2>&1; then \
	  echo "check_floorplan.py passed a pin order file with two pins swapped"; exit 1; \
	else grep -q "FAIL  tile abstract's pins follow" $(P)/check_bad_pins.log || (cat $(P)/check_bad_pins.log; exit 1); \
	  echo "check_floorplan.py rejects a pin order file with two pins swapped"; fi
	@if openroad -exit -no_init -python scripts/check_floorplan.py tile $(T)/5_place.odb \
	    tests/cases/floorplan_bad_settings.tcl $(T)/2_scan.json > $(T)/check_bad.log 2>&1; then \
	  echo "check_floorplan.py passed a bad settings file"; exit 1; \
	else grep -q "FAIL  pin_order" $(T)/check_bad.log && grep -q "FAIL  routing layers end at M6" $(T)/check_bad.log \
	  || (cat $(T)/check_bad.log; exit 1); echo "check_floorplan.py rejects tests/cases/floorplan_bad_settings.tcl"; fi

early: $(T)/5_place.odb $(P)/1_synth.v
	signoff run signoff/rfe_tile.toml --early $(T)/5_place.odb
	signoff run signoff/rfe_top.toml --early $(P)/1_synth.v

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# The top's abstract and timing views, each level's stand-alone SDCs with
# their checks, and the copy of both levels' views into build/handoff
include flow/handoff.mk

# Every level from its sources to GDS, both sign-off runs and the
# project's own scripts. It takes hours and runs outside CI.
signoff:
	bash scripts/signoff.sh

FORCE:

# Back end stages, clock tree to GDS
-include flow/backend.mk

# Four-state simulations and CI flow checks
-include flow/checks.mk

# Power, IR sum and cross-level scripts
-include flow/power.mk
-include flow/scripts.mk
