# ======================================================================
# handoff.mk  Hand-off views of both levels and their checks
# ======================================================================

HANDOFF       ?= $(BUILD)/handoff
HANDOFF_VIEWS ?= $(BUILD)/views
HANDOFF_TILE  ?= $(T)/9_final
HANDOFF_TOP   ?= $(P)/9_final
HANDOFF_PINS  ?= $(T)/rfe_tile.pins.tsv

# Parasitics of each level. A trial on a placed database sets them empty,
# and its views are then timed on placement estimates.
HANDOFF_TILE_SPEF ?= $(HANDOFF_TILE).spef
HANDOFF_TOP_SPEF  ?= $(HANDOFF_TOP).spef

HV := $(HANDOFF_VIEWS)

TILE_HANDOFF_ENV := RFE_SETTINGS=$(TILE_SETTINGS) RFE_IN=$(HANDOFF_TILE).odb \
  $(if $(HANDOFF_TILE_SPEF),RFE_SPEF=$(HANDOFF_TILE_SPEF))
TOP_HANDOFF_ENV  := RFE_SETTINGS=$(TOP_SETTINGS) RFE_TILE_VIEWS=$(HANDOFF_TILE) RFE_IN=$(HANDOFF_TOP).odb \
  $(if $(HANDOFF_TOP_SPEF),RFE_SPEF=$(HANDOFF_TOP_SPEF))
TILE_HANDOFF_VIEWS := $(HANDOFF_TILE).lef $(HANDOFF_TILE)_SS.lib $(HANDOFF_TILE)_TT.lib $(HANDOFF_TILE)_FF.lib

# The stand-alone SDC is checked in a session that holds none of the
# sign-off's variables and never reads its helper.
CLEAN_ENV := env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=$(TMPDIR) FLOW_HOME=$(FLOW_HOME) \
  RFE_LIB_DIR=$(RFE_LIB_DIR) THREADS=$(THREADS)

SDC_CASES       := func_SS func_FF shift_SS shift_FF
TILE_SDCS       := $(foreach case,$(SDC_CASES),$(HV)/rfe_tile_$(case).sdc)
TOP_SDCS        := $(foreach case,$(SDC_CASES),$(HV)/rfe_top_$(case).sdc)
TILE_SDC_CHECKS := $(TILE_SDCS:.sdc=.check)
TOP_SDC_CHECKS  := $(TOP_SDCS:.sdc=.check)
TOP_VIEWS       := $(HV)/rfe_top.lef $(HV)/rfe_top_SS.lib $(HV)/rfe_top_TT.lib $(HV)/rfe_top_FF.lib

# Mode and corner of a case such as func_SS
case_env = RFE_MODE=$(word 1,$(subst _, ,$(1))) RFE_CORNER=$(word 2,$(subst _, ,$(1)))

.PHONY: handoff top-views handoff-sdc-tile handoff-sdc-top handoff-sdc-bad
.SECONDARY: $(TILE_SDCS) $(TOP_SDCS) $(TILE_SDCS:.sdc=.figures) $(TOP_SDCS:.sdc=.figures)

top-views:        $(TOP_VIEWS)
handoff-sdc-tile: $(TILE_SDC_CHECKS)
handoff-sdc-top:  $(TOP_SDC_CHECKS)

# Runs one session into the log given first, and shows its end on failure.
define handoff_session
@mkdir -p $(HV)
@echo "$(notdir $(1)): openroad"
@$(2) > $(1) 2>&1 || (tail -40 $(1); exit 1)
endef

# Runs the check of one written SDC, which also fails on any warning, such
# as a name in the SDC that the database no longer holds.
define sdc_check
@rm -f $@
$(call handoff_session,$@.log,$(1))
@if grep -q WARNING $@.log; then grep WARNING $@.log | head -5; rm -f $@; \
  echo "$(notdir $@): warnings in the check session"; exit 1; fi
@cat $@
endef

# ----------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------
# One corner a session, so no view takes another corner's clock-to-output
$(HV)/rfe_top.lef $(HV)/rfe_top_SS.lib &: $(HANDOFF_TOP).odb $(HANDOFF_TOP_SPEF) $(TILE_HANDOFF_VIEWS) \
    flow/handoff_abstract.tcl constraints/rfe_top.sdc $(COMMON) $(TOP_SETTINGS)
	$(call handoff_session,$(HV)/rfe_top_SS.lib.log,$(TOP_HANDOFF_ENV) RFE_CORNER=SS \
	  RFE_LEF=$(HV)/rfe_top.lef RFE_OUT=$(HV)/rfe_top_SS.lib $(OPENROAD) flow/handoff_abstract.tcl)

$(HV)/rfe_top_%.lib: $(HANDOFF_TOP).odb $(HANDOFF_TOP_SPEF) $(TILE_HANDOFF_VIEWS) \
    flow/handoff_abstract.tcl constraints/rfe_top.sdc $(COMMON) $(TOP_SETTINGS)
	$(call handoff_session,$@.log,$(TOP_HANDOFF_ENV) RFE_CORNER=$* RFE_OUT=$@ \
	  $(OPENROAD) flow/handoff_abstract.tcl)

# ----------------------------------------------------------------------
# Stand-alone SDCs
# ----------------------------------------------------------------------
# The project's SDC takes each port's reference register at the corner
# of its session, so an SDC is written for each sign-off corner as well
# as each mode, with the figures of that session. Its check reads the
# written SDC alone at the same corner and fails where a figure differs
# by more than 0.01 ps.
$(HV)/rfe_tile_%.sdc $(HV)/rfe_tile_%.figures: $(HANDOFF_TILE).odb $(HANDOFF_TILE_SPEF) \
    flow/handoff_sdc.tcl constraints/rfe_tile.sdc $(COMMON) $(TILE_SETTINGS)
	$(call handoff_session,$(HV)/rfe_tile_$*.sdc.log,$(TILE_HANDOFF_ENV) $(call case_env,$*) \
	  RFE_SDC_OUT=$(HV)/rfe_tile_$*.sdc RFE_FIGURES=$(HV)/rfe_tile_$*.figures $(OPENROAD) flow/handoff_sdc.tcl)

$(HV)/rfe_tile_%.check: $(HV)/rfe_tile_%.sdc $(HV)/rfe_tile_%.figures
	$(call sdc_check,$(CLEAN_ENV) $(TILE_HANDOFF_ENV) $(call case_env,$*) \
	  RFE_CHECK=$< RFE_FIGURES=$(word 2,$^) RFE_OUT=$@ $(OPENROAD) flow/handoff_sdc.tcl)

$(HV)/rfe_top_%.sdc $(HV)/rfe_top_%.figures: $(HANDOFF_TOP).odb $(HANDOFF_TOP_SPEF) $(TILE_HANDOFF_VIEWS) \
    flow/handoff_sdc.tcl constraints/rfe_top.sdc $(COMMON) $(TOP_SETTINGS)
	$(call handoff_session,$(HV)/rfe_top_$*.sdc.log,$(TOP_HANDOFF_ENV) $(call case_env,$*) \
	  RFE_SDC_OUT=$(HV)/rfe_top_$*.sdc RFE_FIGURES=$(HV)/rfe_top_$*.figures $(OPENROAD) flow/handoff_sdc.tcl)

$(HV)/rfe_top_%.check: $(HV)/rfe_top_%.sdc $(HV)/rfe_top_%.figures
	$(call sdc_check,$(CLEAN_ENV) $(TOP_HANDOFF_ENV) $(call case_env,$*) \
	  RFE_CHECK=$< RFE_FIGURES=$(word 2,$^) RFE_OUT=$@ $(OPENROAD) flow/handoff_sdc.tcl)

# A copy of the tile's func SDC at SS with its first input delay changed
# must fail the check.
ALTERED := $(HV)/rfe_tile_func_SS_altered

handoff-sdc-bad: $(HV)/rfe_tile_func_SS.sdc $(HV)/rfe_tile_func_SS.figures
	sed -f tests/cases/handoff_altered_sdc.sed $< > $(ALTERED).sdc
	@if cmp -s $< $(ALTERED).sdc; then \
	  echo "handoff-sdc-bad: tests/cases/handoff_altered_sdc.sed changed nothing"; exit 1; fi
	@diff $< $(ALTERED).sdc || true
	@if $(CLEAN_ENV) $(TILE_HANDOFF_ENV) $(call case_env,func_SS) RFE_CHECK=$(ALTERED).sdc \
	    RFE_FIGURES=$(word 2,$^) RFE_OUT=$(ALTERED).check $(OPENROAD) flow/handoff_sdc.tcl \
	    > $(ALTERED).check.log 2>&1; then \
	  echo "handoff-sdc-bad: the check passed an altered SDC"; exit 1; fi
	@grep -q "^DISAGREE" $(ALTERED).check.log || (tail -20 $(ALTERED).check.log; \
	  echo "handoff-sdc-bad: the check failed without a disagreement"; exit 1)
	@grep -A 6 "^func SS" $(ALTERED).check.log
	@grep "^DISAGREE" $(ALTERED).check.log | head -5
	@echo "handoff-sdc-bad: the check rejects the altered SDC"

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# Each file as source:destination, the destination under $(HANDOFF)
TILE_HANDOFF_FILES := \
  $(HANDOFF_TILE).odb:rfe_tile/rfe_tile.odb \
  $(HANDOFF_TILE).gds:rfe_tile/rfe_tile.gds \
  $(HANDOFF_TILE).v:rfe_tile/rfe_tile.v \
  $(HANDOFF_TILE_SPEF):rfe_tile/rfe_tile.spef \
  $(HANDOFF_TILE).lef:rfe_tile/rfe_tile.lef \
  $(HANDOFF_TILE)_SS.lib:rfe_tile/rfe_tile_SS.lib \
  $(HANDOFF_TILE)_TT.lib:rfe_tile/rfe_tile_TT.lib \
  $(HANDOFF_TILE)_FF.lib:rfe_tile/rfe_tile_FF.lib \
  $(HV)/rfe_tile_func_SS.sdc:rfe_tile/rfe_tile_func_SS.sdc \
  $(HV)/rfe_tile_func_FF.sdc:rfe_tile/rfe_tile_func_FF.sdc \
  $(HV)/rfe_tile_shift_SS.sdc:rfe_tile/rfe_tile_shift_SS.sdc \
  $(HV)/rfe_tile_shift_FF.sdc:rfe_tile/rfe_tile_shift_FF.sdc \
  $(HANDOFF_PINS):rfe_tile/rfe_tile.pins.tsv
TOP_HANDOFF_FILES := \
  $(HANDOFF_TOP).odb:rfe_top/rfe_top.odb \
  $(HANDOFF_TOP).gds:rfe_top/rfe_top.gds \
  $(HANDOFF_TOP).v:rfe_top/rfe_top.v \
  $(HANDOFF_TOP_SPEF):rfe_top/rfe_top.spef \
  $(HV)/rfe_top.lef:rfe_top/rfe_top.lef \
  $(HV)/rfe_top_SS.lib:rfe_top/rfe_top_SS.lib \
  $(HV)/rfe_top_TT.lib:rfe_top/rfe_top_TT.lib \
  $(HV)/rfe_top_FF.lib:rfe_top/rfe_top_FF.lib \
  $(HV)/rfe_top_func_SS.sdc:rfe_top/rfe_top_func_SS.sdc \
  $(HV)/rfe_top_func_FF.sdc:rfe_top/rfe_top_func_FF.sdc \
  $(HV)/rfe_top_shift_SS.sdc:rfe_top/rfe_top_shift_SS.sdc \
  $(HV)/rfe_top_shift_FF.sdc:rfe_top/rfe_top_shift_FF.sdc
HANDOFF_FILES   := $(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
HANDOFF_SOURCES := $(foreach file,$(HANDOFF_FILES),$(patsubst %:,%,$(word 1,$(subst :,: ,$(file)))))

# The recipe looks at every source again, so that one whose name expands
# to nothing (a SPEF on a trial) stops the hand-off too.
handoff: $(HANDOFF_SOURCES) $(TILE_SDC_CHECKS) $(TOP_SDC_CHECKS)
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  source=$${file%%:*}; \
	  if [ -z "$$source" ] || [ ! -s "$$source" ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ] || exit 1
	@rm -rf $(HANDOFF)/rfe_tile $(HANDOFF)/rfe_top
	@mkdir -p $(HANDOFF)/rfe_tile $(HANDOFF)/rfe_top
	@for file in $(HANDOFF_FILES); do cp $${file%%:*} $(HANDOFF)/$${file#*:} || exit 1; done
	@ls -l $(HANDOFF)/rfe_tile $(HANDOFF)/rfe_top
