# ======================================================================
# power.mk  Standby, 4K video and IR sum figures
# ======================================================================

.PHONY: power power-tile power-top ir-sum power-bad ir-sum-bad

# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------
# The figures are taken on the final databases. POWER_STAGE=placed takes
# the stitched placement with estimated wires, for development only.
POWER_STAGE ?= final

ifeq ($(POWER_STAGE),final)
TILE_POWER_DB      ?= $(T)/9_final.odb
TILE_POWER_NETLIST ?= $(T)/9_final.v
TILE_POWER_SPEF    ?= $(T)/9_final.spef
TILE_POWER_VIEW    ?= $(T)/9_final_TT.lib
TOP_POWER_DB       ?= $(P)/9_final.odb
TOP_POWER_NETLIST  ?= $(P)/9_final.v
TOP_POWER_SPEF     ?= $(P)/9_final.spef
else ifeq ($(POWER_STAGE),placed)
TILE_POWER_DB      ?= $(T)/6_stitch.odb
TILE_POWER_NETLIST ?= $(T)/6_stitch.v
TILE_POWER_SPEF    ?=
TILE_POWER_VIEW    ?= $(T)/rfe_tile_TT.lib
TOP_POWER_DB       ?= $(P)/6_stitch.odb
TOP_POWER_NETLIST  ?= $(P)/6_stitch.v
TOP_POWER_SPEF     ?=
else
$(error POWER_STAGE must be final or placed)
endif

PW             := $(BUILD)/power
PS             := $(PW)/$(POWER_STAGE)
POWER_JOBS     ?= 2
POWER_MACROS   := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib
RAM_MODELS     := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
TT_LIBS        := $(filter %_TT_nldm_211120.lib %_TT_nldm_220122.lib %_TT_nldm_220123.lib,$(LIBS))
TILE_BENCH     := rtl/rfe_pkg.sv tb/rfe_tile_tb.sv tb/rfe_tile_tb_halo.sv tb/power/rfe_tile_power_tb.sv
TOP_BENCH      := tb/rfe_top_tb.sv tb/power/rfe_top_power_tb.sv
VIDEO_BENCH    := tb/power/rfe_top_video_tb.sv
TILE_VIDEO_BENCH := rtl/rfe_pkg.sv tb/rfe_tile_tb_halo.sv tb/power/rfe_tile_video_tb.sv

# ----------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------
# The flow's databases and netlists are read here and never built. A
# stamp of their digests stands in for them as a prerequisite, so a power
# target never starts a flow stage, and a missing file stops it.
define digest_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next || (rm -f $@.next; echo "$@: an input is missing"; exit 1)
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(PS)/tile_netlist.stamp: FORCE
	$(call digest_stamp,$(TILE_POWER_NETLIST))
$(PS)/tile_db.stamp: FORCE
	$(call digest_stamp,$(TILE_POWER_DB) $(TILE_POWER_SPEF))
$(PS)/top_netlist.stamp: FORCE
	$(call digest_stamp,$(TOP_POWER_NETLIST) $(TILE_POWER_NETLIST))
$(PS)/top_db.stamp: FORCE
	$(call digest_stamp,$(TOP_POWER_DB) $(TOP_POWER_SPEF) $(TILE_POWER_VIEW))

# Warnings of the kit's cells and the generated models stop nothing here,
# since the bench's own checks judge the run. The C++ is built without
# optimization, because a netlist takes far longer to compile than to run.
# Verilator 5.046 stops in V3Localize with an internal error on the top's
# netlist under the dump wrapper, so that step is switched off.
VERILATE := verilator --binary --timing --trace --trace-underscore -fno-localize -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -j $(POWER_JOBS) -o sim

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
$(PW)/cells.v: $(TT_LIBS)
	@mkdir -p $(@D)
	$(call run_logged,yosys read_liberty,$(YOSYS) -q -p "$(foreach lib,$(TT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@")

$(PW)/clock_gates.v: $(TT_LIBS) scripts/power_report.py
	@mkdir -p $(@D)
	python3 scripts/power_report.py gate-models --out $@ $(TT_LIBS)

CELL_MODELS := $(PW)/cells.v $(PW)/clock_gates.v

# Every run starts with all flops at 1, one of the gate-level sign-off's
# starts. From all zeros the top's QN flops raise m_axis_tvalid before the
# first reset, and the top testbench stops on that beat.
SIM_START := +verilator+rand+reset+1

# ----------------------------------------------------------------------
# Tile: full load and standby
# ----------------------------------------------------------------------
$(PS)/tile_sim/sim: $(PS)/tile_netlist.stamp $(CELL_MODELS) $(TILE_BENCH)
	@mkdir -p $(@D)
	$(call run_logged,verilator,$(VERILATE) --Mdir $(@D) --top-module rfe_tile_power_tb \
	  $(CELL_MODELS) $(TILE_POWER_NETLIST) $(TILE_BENCH))

$(PS)/tile_workload.json: WINDOW := first_pixel_ns last_pixel_ns
$(PS)/tile_standby.json:  WINDOW := idle_start_ns idle_end_ns
$(PS)/tile_%.json: $(PS)/tile_sim/sim scripts/power_report.py
	$(PS)/tile_sim/sim +test=$* +period_ns=1.0 $(SIM_START) +dump=$(PS)/tile_$*.vcd > $(PS)/tile_$*.log 2>&1 \
	  || (tail -20 $(PS)/tile_$*.log; exit 1)
	python3 scripts/power_report.py window --log $(PS)/tile_$*.log --vcd $(PS)/tile_$*.vcd \
	  --start $(word 1,$(WINDOW)) --end $(word 2,$(WINDOW)) --out $(PS)/tile_$*.window.vcd --summary $@
	@rm -f $(PS)/tile_$*.vcd

TILE_RUNS := workload $(PS)/tile_workload.window.vcd rfe_tile_power_tb/bench/dut \
             standby $(PS)/tile_standby.window.vcd rfe_tile_power_tb/bench/dut

$(PS)/tile.power: $(PS)/tile_workload.json $(PS)/tile_standby.json $(PS)/tile_db.stamp scripts/power_report.tcl
	$(call run_logged,openroad,RFE_POWER_DB=$(TILE_POWER_DB) RFE_POWER_SPEF="$(TILE_POWER_SPEF)" \
	  RFE_POWER_SDC=constraints/rfe_tile.sdc RFE_POWER_LIBS="" RFE_POWER_RUNS="$(TILE_RUNS)" \
	  RFE_POWER_OUT=$@ $(OPENROAD) scripts/power_report.tcl)

power-tile: $(PS)/tile.power
	python3 scripts/power_report.py tile --power $< --stage "$(POWER_STAGE): $(TILE_POWER_DB)"

# ----------------------------------------------------------------------
# Top: full load and 4K video
# ----------------------------------------------------------------------
# The tiles take tile-level figures, so only the top's cells need
# gate-level activity here. The tiles run as RTL, which has the same ports
# and cycles as their netlist. Eight tile netlists with tracing took 15 GB
# and ended in an internal fault of Verilator after 35 minutes.
# The netlist is named on the command line only; its stamp is the
# prerequisite, so that the simulation never starts a flow stage (a make
# of power-top once started the tile's routing stage through it).
TOP_MODEL_SOURCES := $(CELL_MODELS) $(RAM_MODELS) $(TILE_RTL)
TOP_MODELS        := $(TOP_MODEL_SOURCES) $(TOP_POWER_NETLIST)

$(PS)/top_sim/sim: $(PS)/top_netlist.stamp $(TOP_MODEL_SOURCES) $(TOP_BENCH)
	@mkdir -p $(@D)
	$(call run_logged,verilator,$(VERILATE) --Mdir $(@D) --top-module rfe_top_power_tb $(TOP_MODELS) $(TOP_BENCH))

$(PS)/video_sim/sim: $(PS)/top_netlist.stamp $(TOP_MODEL_SOURCES) $(VIDEO_BENCH)
	@mkdir -p $(@D)
	$(call run_logged,verilator,$(VERILATE) --Mdir $(@D) --top-module rfe_top_video_tb $(TOP_MODELS) $(VIDEO_BENCH))

HALO_ENABLES := u_halo_ram[./]u_(low|high)/ce_in$$

$(PS)/top_workload.json: $(PS)/top_sim/sim scripts/power_report.py
	$(PS)/top_sim/sim +test=workload +period_ns=1.0 $(SIM_START) +dump=$(PS)/top_workload.vcd > $(PS)/top_workload.log 2>&1 \
	  || (tail -20 $(PS)/top_workload.log; exit 1)
	python3 scripts/power_report.py window --log $(PS)/top_workload.log --vcd $(PS)/top_workload.vcd \
	  --start workload_start_ns --end workload_end_ns --count '$(HALO_ENABLES)' \
	  --out $(PS)/top_workload.window.vcd --summary $@
	@rm -f $(PS)/top_workload.vcd

$(PS)/top_video.json: $(PS)/video_sim/sim scripts/power_report.py
	$(PS)/video_sim/sim $(SIM_START) +dump=$(PS)/top_video.vcd > $(PS)/top_video.log 2>&1 \
	  || (tail -20 $(PS)/top_video.log; exit 1)
	python3 scripts/power_report.py window --log $(PS)/top_video.log --vcd $(PS)/top_video.vcd \
	  --start video_start_ns --end video_end_ns --count '$(HALO_ENABLES)' \
	  --out $(PS)/top_video.window.vcd --summary $@
	@rm -f $(PS)/top_video.vcd

TOP_RUNS := workload $(PS)/top_workload.window.vcd rfe_top_power_tb/bench/dut \
            video $(PS)/top_video.window.vcd rfe_top_video_tb/dut

$(PS)/top.power: $(PS)/top_workload.json $(PS)/top_video.json $(PS)/top_db.stamp scripts/power_report.tcl
	$(call run_logged,openroad,RFE_POWER_DB=$(TOP_POWER_DB) RFE_POWER_SPEF="$(TOP_POWER_SPEF)" \
	  RFE_POWER_SDC=constraints/rfe_top.sdc RFE_POWER_LIBS="$(POWER_MACROS) $(TILE_POWER_VIEW)" \
	  RFE_POWER_RUNS="$(TOP_RUNS)" RFE_POWER_OUT=$@ $(OPENROAD) scripts/power_report.tcl)

# In 4K video tiles 0 and 1 run at the 4K rate and tiles 2 to 7 are
# disabled, each measured on the tile's own netlist and database.
$(PS)/video_tile_sim/sim: $(PS)/tile_netlist.stamp $(CELL_MODELS) $(TILE_VIDEO_BENCH)
	@mkdir -p $(@D)
	$(call run_logged,verilator,$(VERILATE) --Mdir $(@D) --top-module rfe_tile_video_tb \
	  $(CELL_MODELS) $(TILE_POWER_NETLIST) $(TILE_VIDEO_BENCH))

$(PS)/video_tile_active.json:   WINDOW := video_start_ns video_end_ns
$(PS)/video_tile_disabled.json: WINDOW := disabled_start_ns disabled_end_ns
$(PS)/video_tile_%.json: $(PS)/video_tile_sim/sim scripts/power_report.py
	$(PS)/video_tile_sim/sim +mode=$* $(SIM_START) +dump=$(PS)/video_tile_$*.vcd > $(PS)/video_tile_$*.log 2>&1 \
	  || (tail -20 $(PS)/video_tile_$*.log; exit 1)
	python3 scripts/power_report.py window --log $(PS)/video_tile_$*.log --vcd $(PS)/video_tile_$*.vcd \
	  --start $(word 1,$(WINDOW)) --end $(word 2,$(WINDOW)) --out $(PS)/video_tile_$*.window.vcd --summary $@
	@rm -f $(PS)/video_tile_$*.vcd

VIDEO_TILE_RUNS := active $(PS)/video_tile_active.window.vcd rfe_tile_video_tb/dut \
                   disabled $(PS)/video_tile_disabled.window.vcd rfe_tile_video_tb/dut

$(PS)/video_tiles.power: $(PS)/video_tile_active.json $(PS)/video_tile_disabled.json $(PS)/tile_db.stamp scripts/power_report.tcl
	$(call run_logged,openroad,RFE_POWER_DB=$(TILE_POWER_DB) RFE_POWER_SPEF="$(TILE_POWER_SPEF)" \
	  RFE_POWER_SDC=constraints/rfe_tile.sdc RFE_POWER_LIBS="" RFE_POWER_RUNS="$(VIDEO_TILE_RUNS)" \
	  RFE_POWER_OUT=$@ $(OPENROAD) scripts/power_report.tcl)

power-top: $(PS)/top.power $(PS)/tile.power $(PS)/video_tiles.power
	python3 scripts/power_report.py top --power $(PS)/top.power --tile-power $(PS)/tile.power \
	  --video-tiles $(PS)/video_tiles.power --workload-window $(PS)/top_workload.json \
	  --video-window $(PS)/top_video.json \
	  --stage "$(POWER_STAGE): $(TOP_POWER_DB)"

power: power-tile power-top ir-sum

# ----------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------
ir-sum:
	python3 scripts/ir_sum.py --level tile build/signoff/rfe_tile/report.json $(T)/9_final.odb \
	  --level top build/signoff/rfe_top/report.json $(P)/9_final.odb

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# Each case must be refused with its own message, so a report that the
# scripts cannot read never passes as a figure.
define expect_refusal
	@mkdir -p $(PW)
	@if $(1) > $(PW)/$(2).log 2>&1; then \
	  cat $(PW)/$(2).log; echo "$(2): a bad input passed"; exit 1; \
	elif grep -q "$(3)" $(PW)/$(2).log; then \
	  echo "$(2): refused as expected: $$(grep "$(3)" $(PW)/$(2).log)"; \
	else cat $(PW)/$(2).log; echo "$(2): failed without the expected message"; exit 1; fi
endef

power-bad:
	$(call expect_refusal,python3 scripts/power_report.py tile --power tests/cases/power/tile_low_annotation.power --stage case,low_annotation,below 95%)
	$(call expect_refusal,python3 scripts/power_report.py tile --power tests/cases/power/tile_unparsed.power --stage case,unparsed,cannot read)
	$(call expect_refusal,python3 scripts/power_report.py tile --power tests/cases/power/tile_standby_high.power --stage case,standby_high,POWER FAIL)

ir-sum-bad:
	$(call expect_refusal,python3 scripts/ir_sum.py --level tile tests/cases/power/ir_not_run.json $(T)/9_final.odb \
	  --level top tests/cases/power/ir_not_run.json $(P)/9_final.odb,ir_not_run,did not run its ir check)
	$(call expect_refusal,python3 scripts/ir_sum.py \
	  --level tile tests/cases/power/ir_tile_high.json tests/cases/power/ir_database_stand_in.txt \
	  --level top tests/cases/power/ir_top_high.json tests/cases/power/ir_database_stand_in.txt,ir_high,IR SUM FAIL)
