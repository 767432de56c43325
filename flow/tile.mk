# Runs repeat exactly only at one thread count, so it is pinned here.
TILE_THREADS ?= 10
BUILD ?= build
TILE_BUILD := $(BUILD)/pse_tile

# SESSIONS
TILE_ENV = THREADS=$(TILE_THREADS) FLOW_HOME=$(FLOW_HOME)
TILE_LOG = $(TILE_BUILD)/logs/$(basename $(@F)).log
TILE_TCL = mkdir -p $(TILE_BUILD)/logs && $(TILE_ENV) openroad -no_init -no_splash -exit
TILE_CHECK = > $(TILE_LOG) 2>&1 || { tail -n 30 $(TILE_LOG); exit 1; }
TILE_COMMON = flow/platform.tcl flow/pd/pse_tile.cfg.tcl flow/pd/tile_common.tcl
TILE_ABSTRACTS = $(BUILD)/pse_engine/pse_engine.lef $(BUILD)/pse_table/pse_table.lef
TILE_VIEWS = $(BUILD)/pse_engine/pse_engine_SS.lib $(BUILD)/pse_table/pse_table_SS.lib

# PARTITION VIEWS
# The partitions' files are read through a content stamp and are never
# prerequisites here. As prerequisites they made this level rerun the
# partition flow whenever one of its inputs had changed.
.PHONY: FORCE
$(TILE_BUILD)/views.stamp: FORCE
	mkdir -p $(@D)
	sha256sum $(TILE_ABSTRACTS) $(wildcard $(TILE_VIEWS)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FLOORPLAN
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/views.stamp flow/pd/tile_floorplan.tcl $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_floorplan.tcl $(TILE_CHECK)
	grep -E '^(outline|u_engine|stations)' $(TILE_LOG)

# The sign-off configuration carries a copy of the feed points.
$(TILE_BUILD)/2_pdn.odb: $(TILE_BUILD)/2_floorplan.odb flow/pd/tile_pdn.tcl $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_pdn.tcl $(TILE_CHECK)
	grep '^sources\.' signoff/pse_tile.toml | diff -q - $(TILE_BUILD)/power_sources.toml \
	  || { echo "feed points in signoff/pse_tile.toml differ from $(TILE_BUILD)/power_sources.toml"; rm -f $@; exit 1; }

$(TILE_BUILD)/2_scan.odb: $(TILE_BUILD)/2_pdn.odb flow/pd/tile_scan.tcl $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_scan.tcl $(TILE_CHECK)
	grep '^scan:' $(TILE_LOG)

# PLACEMENT
$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_scan.odb flow/pd/tile_place.tcl flow/sdc/pse_tile.sdc $(TILE_BUILD)/views.stamp $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_place.tcl $(TILE_CHECK)
	grep -E '^(tns|wns|worst slack)' $(TILE_LOG)

# CLOCK TREE
# The scan chains are stitched on the placed database by the scan rules, and
# the H-tree starts from the stitched one.
$(TILE_BUILD)/4_1_htree.odb: $(TILE_BUILD)/3_scan.odb flow/pd/tile_htree.tcl flow/sdc/pse_tile.sdc $(TILE_BUILD)/views.stamp $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_htree.tcl $(TILE_CHECK)
	grep -E '^(tap|leaf)' $(TILE_LOG)

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/4_1_htree.odb flow/pd/tile_cts.tcl $(TILE_BUILD)/views.stamp $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_cts.tcl $(TILE_CHECK)
	grep -E '^(leaf|gate|config|tns|wns|worst slack)' $(TILE_LOG)

# Tap and register arrivals, one corner a session.
$(TILE_BUILD)/%_clocks_SS.rpt $(TILE_BUILD)/%_clocks_FF.rpt: $(TILE_BUILD)/%.odb flow/pd/tile_clocks.tcl
	for corner in SS FF; do \
	  TILE_STAGE=$* TILE_CORNER=$$corner $(TILE_ENV) openroad -no_init -no_splash -exit flow/pd/tile_clocks.tcl \
	    > $(TILE_BUILD)/logs/$*_clocks_$$corner.log 2>&1 || { tail -n 30 $(TILE_BUILD)/logs/$*_clocks_$$corner.log; exit 1; }; \
	done
	cat $(TILE_BUILD)/$*_clocks_SS.rpt $(TILE_BUILD)/$*_clocks_FF.rpt

# ROUTE AND FINISH
# Global route and the repair on its parasitics are a stage of their own, so
# that congestion and timing are judged before the detailed route starts.
$(TILE_BUILD)/5_1_groute.odb: $(TILE_BUILD)/4_cts.odb flow/pd/tile_groute.tcl flow/pd/tile_htree_route.tcl flow/sdc/pse_tile.sdc $(TILE_BUILD)/views.stamp $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_groute.tcl $(TILE_CHECK)
	grep -E '^(htree|tns|wns|worst slack)|^Total' $(TILE_LOG)

$(TILE_BUILD)/5_2_repair.odb: $(TILE_BUILD)/5_1_groute.odb flow/pd/tile_grepair.tcl flow/sdc/pse_tile.sdc $(TILE_BUILD)/views.stamp $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_grepair.tcl $(TILE_CHECK)
	grep -E '^(repair round|tns|wns|worst slack)' $(TILE_LOG)

$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/5_2_repair.odb flow/pd/tile_route.tcl
	$(TILE_TCL) flow/pd/tile_route.tcl $(TILE_CHECK)
	grep -E '^htree|DRT-0199|ANT-000' $(TILE_LOG) | tail -n 12

# Repair on the parasitics extracted from the routed database, then the
# router again on the nets that changed.
$(TILE_BUILD)/5_2_eco.odb: $(TILE_BUILD)/5_route.odb flow/pd/tile_eco.tcl flow/pd/htree_keepout.tcl flow/pd/port_buffers.tcl flow/pd/driver_sizing.tcl flow/sdc/pse_tile.sdc $(TILE_BUILD)/views.stamp $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_eco.tcl $(TILE_CHECK)
	grep -E '^tile eco|DRT-0199' $(TILE_LOG) | tail -n 8

# The nets of the markers that the ECO round leaves are routed again alone.
$(TILE_BUILD)/5_3_markers.odb: $(TILE_BUILD)/5_2_eco.odb flow/pd/tile_markers.tcl flow/pd/htree_keepout.tcl $(TILE_COMMON)
	$(TILE_TCL) flow/pd/tile_markers.tcl $(TILE_CHECK)
	grep '^tile markers' $(TILE_LOG)

# The top is finished from its ECO round, after the markers' nets are routed
# again. With the mirrored engines' pins on the top's tracks, the round routed
# its changed nets to the route stage's own two markers and fixed hold (run
# tile-eco-2).
$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.spef: $(TILE_BUILD)/5_3_markers.odb flow/pd/tile_finish.tcl
	$(TILE_TCL) flow/pd/tile_finish.tcl $(TILE_CHECK)
	head -n 4 $(TILE_BUILD)/6_final.rpt

# The partitions' GDS are read where they exist and are never prerequisites.
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def flow/pd/tile_gds.py
	klayout -b -r flow/pd/tile_gds.py -rd def_file=$< -rd out_file=$@ > $(TILE_BUILD)/logs/6_gds.log 2>&1 || \
	  { tail -n 30 $(TILE_BUILD)/logs/6_gds.log; exit 1; }
	cat $(TILE_BUILD)/logs/6_gds.log

# PICTURE
runs/img/pse_tile_place.png: $(TILE_BUILD)/3_place.odb flow/pd/tile_image.py
	mkdir -p $(@D)
	klayout -b -r flow/pd/tile_image.py -rd def_file=$(TILE_BUILD)/3_place.def -rd image=$@ \
	  -rd width_px=900 -rd height_px=640 \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_ABSTRACTS)"

runs/img/pse_tile_route.png: $(TILE_BUILD)/6_final.def flow/pd/tile_image.py
	mkdir -p $(@D)
	klayout -b -r flow/pd/tile_image.py -rd def_file=$< -rd image=$@ \
	  -rd width_px=900 -rd height_px=700 \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_ABSTRACTS)"

runs/img/pse_tile_clock.png: LEVEL = pse_tile
runs/img/pse_tile_clock.png: $(TILE_BUILD)/6_final.odb flow/pd/clock_image.py $(PICTURE_COMMON)
	mkdir -p $(@D) $(TILE_BUILD)/logs
	PICTURE_ODB=$< $(PICTURE_PY) flow/pd/clock_image.py $(PICTURE_CHECK)
	grep -E '^(htree|stations|clock pin)' $(PICTURE_LOG)

runs/img/pse_tile_congestion.png: LEVEL = pse_tile
runs/img/pse_tile_congestion.png: $(TILE_BUILD)/5_1_groute.odb flow/pd/congestion_image.py $(TILE_COMMON) $(PICTURE_COMMON)
	mkdir -p $(@D) $(TILE_BUILD)/logs
	LEVEL=pse_tile PICTURE_ODB=$< PICTURE_STAGE_LOG=$(TILE_BUILD)/logs/5_1_groute.log \
	  PICTURE_REPORT=$(TILE_BUILD)/5_1_groute_congestion.rpt $(PICTURE_PY) flow/pd/congestion_image.py $(PICTURE_CHECK)
	grep '^gcells' $(PICTURE_LOG)

# SIGN-OFF
# Run only once the partitions' final views and GDS exist.
signoff-tile: $(TILE_BUILD)/6_final.gds
	signoff run signoff/pse_tile.toml --out $(BUILD)/signoff/pse_tile

# TARGETS
.PHONY: floorplan-tile place-tile image-tile check-floorplan cts-tile clocks-tile groute-tile route-tile eco-tile final-tile gds-tile \
  route-image-tile final-clocks-tile signoff-tile pictures-tile
floorplan-tile: $(TILE_BUILD)/2_scan.odb
place-tile: $(TILE_BUILD)/3_place.odb
image-tile: runs/img/pse_tile_place.png
cts-tile: $(TILE_BUILD)/4_cts.odb
clocks-tile: $(TILE_BUILD)/4_cts_clocks_SS.rpt
groute-tile: $(TILE_BUILD)/5_2_repair.odb
route-tile: $(TILE_BUILD)/5_route.odb
eco-tile: $(TILE_BUILD)/5_2_eco.odb
final-tile: $(TILE_BUILD)/6_final.odb
gds-tile: $(TILE_BUILD)/6_final.gds
route-image-tile: runs/img/pse_tile_route.png
pictures-tile: runs/img/pse_tile_clock.png runs/img/pse_tile_congestion.png
final-clocks-tile: $(TILE_BUILD)/6_final_clocks_SS.rpt

# The chains are stitched after placement, so CHECK_FLOORPLAN_ARGS can carry
# --allow-unstitched until that stage exists.
check-floorplan:
	openroad -python scripts/check_floorplan.py $(CHECK_FLOORPLAN_ARGS)
