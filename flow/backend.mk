# ======================================================================
# backend.mk  Scan stitching, clock tree, routing and GDS
# ======================================================================

STAGE_TIME := /usr/bin/time -f "stage time %e s, peak memory %M kB"

.PHONY: tile-stitch tile-cts tile-route tile-eco tile-final tile-scan-sim tile-final-views tile-reports tile-skew
.PHONY: top-stitch top-cts top-route top-eco top-hold top-post top-final top-scan-sim top-reports top-skew

tile-stitch:      $(T)/6_stitch.odb
tile-cts:         $(T)/7_cts.odb
tile-route:       $(T)/8_route.odb
tile-eco:         $(T)/8_eco.odb
tile-final:       $(T)/9_final.gds
tile-scan-sim:    scan-sim-tile
tile-final-views: $(T)/9_final.lef $(T)/9_final_SS.lib $(T)/9_final_TT.lib $(T)/9_final_FF.lib
tile-reports:     $(T)/7_cts_SS.rpt $(T)/7_cts_FF.rpt $(T)/8_route_SS.rpt $(T)/8_route_FF.rpt
tile-skew:        $(T)/9_final.skew.rpt

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------
$(T)/6_stitch.stamp: $(T)/5_place.odb flow/stitch.tcl flow/stitch_chains.py $(COMMON) $(TILE_SETTINGS) constraints/rfe_tile.sdc FORCE
	$(content_stamp)
$(T)/6_stitch.odb: $(T)/6_stitch.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/5_place.odb RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/stitch.tcl)

$(T)/7_cts.stamp: $(T)/6_stitch.odb flow/cts.tcl flow/tile_clock_balance.tcl $(COMMON) $(TILE_SETTINGS) constraints/rfe_tile.sdc FORCE
	$(content_stamp)
$(T)/7_cts.odb: $(T)/7_cts.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/6_stitch.odb RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/cts.tcl)

$(T)/8_route.stamp: $(T)/7_cts.odb flow/route.tcl flow/enable_paths.tcl $(COMMON) $(TILE_SETTINGS) constraints/rfe_tile.sdc FORCE
	$(content_stamp)
$(T)/8_route.odb: $(T)/8_route.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/7_cts.odb RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/route.tcl)

# Timing ECO on the routed database, which passes it through unchanged
# where timing is met on extracted parasitics
$(T)/8_eco.stamp: $(T)/8_route.odb flow/eco.tcl flow/eco_apply.tcl $(COMMON) $(TILE_SETTINGS) constraints/rfe_tile.sdc FORCE
	$(content_stamp)
$(T)/8_eco.odb: $(T)/8_eco.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/8_route.odb RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/eco.tcl)

$(T)/9_final.stamp: $(T)/8_eco.odb flow/finish.tcl $(COMMON) $(TILE_SETTINGS) FORCE
	$(content_stamp)
$(T)/9_final.odb $(T)/9_final.def $(T)/9_final.v $(T)/9_final.gds $(T)/9_final.spef &: $(T)/9_final.stamp
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/8_eco.odb RFE_OUT=$(T)/9_final.odb $(STAGE_TIME) $(OPENROAD) flow/finish.tcl)

# One corner a session, so no view takes another corner's clock-to-output
$(T)/9_final.lef $(T)/9_final_SS.lib &: $(T)/9_final.odb flow/abstract.tcl
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/9_final.odb RFE_SPEF=$(T)/9_final.spef RFE_CORNER=SS RFE_LEF=$(T)/9_final.lef RFE_OUT=$(T)/9_final_SS.lib $(OPENROAD) flow/abstract.tcl)
$(T)/9_final_%.lib: $(T)/9_final.odb flow/abstract.tcl
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/9_final.odb RFE_SPEF=$(T)/9_final.spef RFE_CORNER=$* RFE_OUT=$@ $(OPENROAD) flow/abstract.tcl)

# Views of the tile's clock tree database, with its tree's latency, let
# the top start before the tile is routed (TOP_TILE_VIEWS=build/tile/cts_view)
$(T)/cts_view.lef $(T)/cts_view_SS.lib &: $(T)/7_cts.odb flow/abstract.tcl
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/7_cts.odb RFE_CLOCK_TREE=1 RFE_CORNER=SS RFE_LEF=$(T)/cts_view.lef RFE_OUT=$(T)/cts_view_SS.lib $(OPENROAD) flow/abstract.tcl)
$(T)/cts_view_%.lib: $(T)/7_cts.odb flow/abstract.tcl
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$(T)/7_cts.odb RFE_CLOCK_TREE=1 RFE_CORNER=$* RFE_OUT=$@ $(OPENROAD) flow/abstract.tcl)

$(T)/7_cts_%.rpt: $(T)/7_cts.odb flow/report.tcl
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$< RFE_CORNER=$* RFE_OUT=$@ $(OPENROAD) flow/report.tcl)
$(T)/8_route_%.rpt: $(T)/8_route.odb flow/report.tcl
	$(call run_logged,openroad,$(TILE_ENV) RFE_IN=$< RFE_CORNER=$* RFE_OUT=$@ $(OPENROAD) flow/report.tcl)

$(T)/9_final.skew.rpt: $(T)/9_final.odb scripts/clock_skew.py
	python3 scripts/clock_skew.py --level tile --db $(T)/9_final.odb --settings $(TILE_SETTINGS) \
	  --work build/backend/tile_skew > $@.next 2>&1 || (cat $@.next; exit 1)
	@mv $@.next $@
	@cat $@

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

top-stitch:    $(P)/6_stitch.odb
top-cts:       $(P)/7_cts.odb
top-route:     $(P)/8_route.odb
top-eco:       $(P)/8_eco.odb
top-hold:      $(P)/8_hold.odb
top-post:      $(P)/8_post.odb
top-final:     $(P)/9_final.gds
top-scan-sim:  scan-sim-top
top-reports:   $(P)/7_cts_SS.rpt $(P)/7_cts_FF.rpt $(P)/8_route_SS.rpt $(P)/8_route_FF.rpt
top-skew:      $(P)/9_final.skew.rpt

# From the clock tree on, the top reads the routed tile's views. A trial
# run can name the placed tile's views (TOP_TILE_VIEWS=build/tile/rfe_tile)
# to start before the tile is routed.
TOP_TILE_VIEWS   ?= $(T)/9_final
TILE_FINAL_VIEWS := $(TOP_TILE_VIEWS).lef $(TOP_TILE_VIEWS)_SS.lib $(TOP_TILE_VIEWS)_TT.lib $(TOP_TILE_VIEWS)_FF.lib
TOP_VIEW_SETTINGS := flow/config/rfe_top_views.tcl
TOP_ECO_SETTINGS  := flow/config/rfe_top_eco.tcl
TOP_FINAL_ENV    := RFE_SETTINGS=$(TOP_VIEW_SETTINGS) RFE_TILE_VIEWS=$(TOP_TILE_VIEWS)

$(P)/6_stitch.stamp: $(P)/5_place.odb flow/stitch.tcl flow/stitch_chains.py $(COMMON) $(TOP_SETTINGS) constraints/rfe_top.sdc FORCE
	$(content_stamp)
$(P)/6_stitch.odb: $(P)/6_stitch.stamp
	$(call run_logged,openroad,$(TOP_ENV) RFE_IN=$(P)/5_place.odb RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/stitch.tcl)

$(P)/7_cts.stamp: $(P)/6_stitch.odb $(TILE_FINAL_VIEWS) flow/cts.tcl flow/top_clock_tree.tcl flow/top_clock_balance.tcl flow/enable_paths.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_VIEW_SETTINGS) constraints/rfe_top.sdc FORCE
	$(content_stamp)
$(P)/7_cts.odb: $(P)/7_cts.stamp
	$(call run_logged,openroad,$(TOP_FINAL_ENV) RFE_IN=$(P)/6_stitch.odb RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/cts.tcl)

$(P)/8_route.stamp: $(P)/7_cts.odb flow/route.tcl flow/enable_paths.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_VIEW_SETTINGS) constraints/rfe_top.sdc FORCE
	$(content_stamp)
$(P)/8_route.odb: $(P)/8_route.stamp
	$(call run_logged,openroad,$(TOP_FINAL_ENV) RFE_IN=$(P)/7_cts.odb RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/route.tcl)

# Timing ECO on the routed database, which passes it through unchanged
# where timing is met on extracted parasitics
$(P)/8_eco.stamp: $(P)/8_route.odb flow/eco.tcl flow/eco_apply.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_VIEW_SETTINGS) $(TOP_ECO_SETTINGS) constraints/rfe_top.sdc FORCE
	$(content_stamp)
$(P)/8_eco.odb: $(P)/8_eco.stamp
	$(call run_logged,openroad,$(TOP_FINAL_ENV) RFE_IN=$(P)/8_route.odb RFE_ECO_SETTINGS=$(TOP_ECO_SETTINGS) RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/eco.tcl)

# Hold buffers where swaps could not mend hold, with the changed nets or
# every net routed again (eco_hold.tcl), on the swap ECO's parasitics
$(P)/8_hold.stamp: $(P)/8_eco.odb flow/eco_hold.tcl flow/eco_size.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_VIEW_SETTINGS) $(TOP_ECO_SETTINGS) constraints/rfe_top.sdc FORCE
	$(content_stamp)
$(P)/8_hold.odb: $(P)/8_hold.stamp
	$(call run_logged,openroad,$(TOP_FINAL_ENV) RFE_IN=$(P)/8_eco.odb RFE_SPEF=$(P)/8_eco.spef RFE_ECO_SETTINGS=$(TOP_ECO_SETTINGS) RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/eco_hold.tcl)

# The swap ECO once more, on the hold stage's routing: with the top
# routed again in whole there, the first swaps were chosen on wires that
# no longer stand. It passes the database through where timing is met.
# Its setup round keeps 30 ps of hold slack at each swapped cell's output
# (10 ps elsewhere): the round chooses every cell on its pre-swap slack,
# so a chain of hold buffers swapped together can lose more than one
# cell's reserve. In run E19, with 10 ps, five such buffers in a row took
# an endpoint from at least +10 ps to -6.8 ps at FF, and the hold rounds
# after it do not take back a cell swapped for setup.
TOP_POST_HOLD_RESERVE := 30
$(P)/8_post.stamp: $(P)/8_hold.odb flow/eco.tcl flow/eco_apply.tcl flow/backend.mk $(COMMON) $(TOP_SETTINGS) $(TOP_VIEW_SETTINGS) $(TOP_ECO_SETTINGS) constraints/rfe_top.sdc FORCE
	$(content_stamp)
$(P)/8_post.odb: $(P)/8_post.stamp
	$(call run_logged,openroad,$(TOP_FINAL_ENV) RFE_IN=$(P)/8_hold.odb RFE_ECO_SETTINGS=$(TOP_ECO_SETTINGS) RFE_ECO_HOLD_RESERVE=$(TOP_POST_HOLD_RESERVE) RFE_OUT=$@ $(STAGE_TIME) $(OPENROAD) flow/eco.tcl)

$(P)/9_final.stamp: $(P)/8_post.odb $(T)/9_final.gds flow/finish.tcl $(COMMON) $(TOP_SETTINGS) $(TOP_VIEW_SETTINGS) FORCE
	$(content_stamp)
$(P)/9_final.odb $(P)/9_final.def $(P)/9_final.v $(P)/9_final.gds $(P)/9_final.spef &: $(P)/9_final.stamp
	$(call run_logged,openroad,$(TOP_FINAL_ENV) RFE_IN=$(P)/8_post.odb RFE_OUT=$(P)/9_final.odb $(STAGE_TIME) $(OPENROAD) flow/finish.tcl)

$(P)/7_cts_%.rpt: $(P)/7_cts.odb flow/report.tcl
	$(call run_logged,openroad,$(TOP_FINAL_ENV) RFE_IN=$< RFE_CORNER=$* RFE_OUT=$@ $(OPENROAD) flow/report.tcl)
$(P)/8_route_%.rpt: $(P)/8_route.odb flow/report.tcl
	$(call run_logged,openroad,$(TOP_FINAL_ENV) RFE_IN=$< RFE_CORNER=$* RFE_OUT=$@ $(OPENROAD) flow/report.tcl)

$(P)/9_final.skew.rpt: $(P)/9_final.odb $(T)/9_final_SS.lib $(T)/9_final_FF.lib scripts/clock_skew.py
	python3 scripts/clock_skew.py --level top --db $(P)/9_final.odb --settings $(TOP_SETTINGS) \
	  --block rfe_tile $(T)/9_final_SS.lib $(T)/9_final_FF.lib \
	  --work build/backend/top_skew > $@.next 2>&1 || (cat $@.next; exit 1)
	@mv $@.next $@
	@cat $@
