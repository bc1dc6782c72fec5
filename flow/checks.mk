# ======================================================================
# checks.mk  Four-state simulations and flow checks for CI
# ======================================================================

CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
X          := $(BUILD)/xcheck

.PHONY: xcheck-tile xcheck-top flow-check-tile flow-check-bad

# ----------------------------------------------------------------------
# Four-state reset checks (Icarus)
# ----------------------------------------------------------------------
# Concurrent assertions are left to Verilator, because Icarus stops on them.
xcheck-tile:
	@mkdir -p $(X)
	iverilog -g2012 -gsupported-assertions -s rfe_tile_x_tb -o $(X)/tile.vvp \
	  $(TILE_RTL) tb/icarus/rfe_tile_x_tb.sv $(CELL_MODEL)
	vvp -n $(X)/tile.vvp | tee $(X)/tile.log
	@grep -q "^PASS" $(X)/tile.log

xcheck-top:
	@mkdir -p $(X)
	iverilog -g2012 -gsupported-assertions -s rfe_top_x_tb -o $(X)/top.vvp \
	  $(TOP_RTL) tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
	  tb/icarus/rfe_top_x_tb.sv $(CELL_MODEL)
	vvp -n $(X)/top.vvp | tee $(X)/top.log
	@grep -q "^PASS" $(X)/top.log

# ----------------------------------------------------------------------
# Constraints, placement and supplies of the placed tile
# ----------------------------------------------------------------------
# check_setup only warns, so the log is scanned: any unconstrained
# endpoint, unmatched name, unclocked register, loop or unplaced cell fails.
FLOW_CHECK_FAIL := unconstrained endpoint|not found|no match|unclocked|combinational loop|ERROR|Error:|illegal macro [^:]|violation

define flow_check
	@mkdir -p $(X)
	$(TILE_ENV) RFE_MODE=$(2) RFE_IN=$(1) $(3) $(OPENROAD) flow/ci_checks.tcl > $(X)/$(4).log 2>&1; \
	  status=$$?; cat $(X)/$(4).log | grep -E "CHECK|Warning|Error" ; \
	  if [ $$status -ne 0 ] || grep -qE "$(FLOW_CHECK_FAIL)" $(X)/$(4).log; then \
	    echo "flow check $(4) failed"; exit 1; fi
endef

# The flow optimizes in func mode, so that is the mode checked here. In
# shift mode the functional D inputs are switched off by case analysis,
# and which register inputs no mode times is judged by the early sign-off
# run that CI makes next.
flow-check-tile: $(T)/6_stitch.odb
	$(call flow_check,$(T)/6_stitch.odb,func,,tile_func)

# A constraint on a port that does not exist must fail the check.
flow-check-bad: $(T)/6_stitch.odb
	@if $(MAKE) --no-print-directory flow-check-one RFE_CHECK_SDC=tests/cases/unmatched_constraint.sdc > $(X)/bad.log 2>&1; then \
	  echo "flow check passed a constraint that matches nothing"; exit 1; \
	else grep -q "not found" $(X)/bad.log || (cat $(X)/bad.log; exit 1); \
	  echo "flow check rejects tests/cases/unmatched_constraint.sdc"; fi

flow-check-one: $(T)/6_stitch.odb
	$(call flow_check,$(T)/6_stitch.odb,func,RFE_EXTRA_SDC=$(RFE_CHECK_SDC),tile_extra)

# ----------------------------------------------------------------------
# Layout picture for the README
# ----------------------------------------------------------------------
.PHONY: picture picture-top
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
# The routed tile, registers coloured by unit. The pictures take the
# databases as they are and build nothing, since a chain from here would
# rebuild a level with other views.
TILE_PICTURE_DB ?= $(T)/9_final.odb
picture:
	@test -f $(TILE_PICTURE_DB) || (echo "no $(TILE_PICTURE_DB): build it first"; exit 1)
	@mkdir -p $(X)
	echo "read_db $(TILE_PICTURE_DB); write_def $(X)/tile.def" > $(X)/write_def.tcl
	openroad -exit -no_init $(X)/write_def.tcl > $(X)/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(X)/tile.def doc/images/tile_routed.png 300 \
	  $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# The top as far as it has been built, tiles and macros in dark grey
TOP_PICTURE_DB ?= $(P)/9_final.odb
picture-top:
	@test -f $(TOP_PICTURE_DB) || (echo "no $(TOP_PICTURE_DB): build it first"; exit 1)
	@mkdir -p $(X)
	echo "read_db $(TOP_PICTURE_DB); write_def $(X)/top.def" > $(X)/write_top_def.tcl
	openroad -exit -no_init $(X)/write_top_def.tcl > $(X)/write_top_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(X)/top.def doc/images/top_routed.png 300 \
	  $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_256x32.lef $(abspath $(T)/9_final.lef)
