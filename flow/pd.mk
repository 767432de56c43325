THREADS ?= 4
OPENROAD ?= openroad
BUILD ?= build
PD_LEVELS := pse_engine pse_table

# SESSIONS
CORNER ?= SS
PD_ENV = LEVEL=$(LEVEL) THREADS=$(THREADS) CORNER=$(CORNER) NETLIST=$(BUILD)/$(LEVEL)/1_synth.v \
  SDC=flow/sdc/$(LEVEL).sdc SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME)
PD_LOG = $(@D)/logs/$(basename $(@F)).log
PD_TCL = mkdir -p $(@D)/logs && $(PD_ENV) $(OPENROAD) -no_init -no_splash -exit
PD_PY = mkdir -p $(@D)/logs && $(PD_ENV) $(OPENROAD) -python -no_init -exit
PD_CHECK = > $(PD_LOG) 2>&1 || { tail -n 30 $(PD_LOG); exit 1; }
PD_COMMON = flow/platform.tcl flow/pd/setup.tcl
PD_TIMING = $(PD_COMMON) flow/pd/timing.tcl flow/pd/report.tcl

# SRAM ABSTRACT
# Every level reads the table SRAM's LEF from the build folder, and only the table places it.
SRAM_LEF = $(BUILD)/macros/fakeram_256x128.lef
$(SRAM_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef flow/pd/sram_lef.py
	mkdir -p $(@D)
	python3 flow/pd/sram_lef.py $< $@
$(BUILD)/pse_table/2_1_floorplan.odb: $(SRAM_LEF)

# The kit's own LEF must fail the copy's check, on its 67 pins beside a strap.
.PHONY: check-sram-lef-bad
check-sram-lef-bad:
	mkdir -p $(BUILD)/macros
	if python3 flow/pd/sram_lef.py --check $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  > $(BUILD)/macros/sram_lef_bad.log; then echo "sram_lef: the kit's LEF passed"; exit 1; fi
	grep '^FAIL 67 ' $(BUILD)/macros/sram_lef_bad.log

# FLOORPLAN
$(PD_LEVELS:%=$(BUILD)/%/2_1_floorplan.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/2_1_floorplan.odb): $(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v flow/pd/floorplan.tcl flow/pd/%.cfg.tcl $(PD_COMMON) \
  | $(SRAM_LEF)
	$(PD_TCL) flow/pd/floorplan.tcl $(PD_CHECK)
	cat $(@D)/2_1_floorplan.rpt

$(PD_LEVELS:%=$(BUILD)/%/2_2_macros.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/2_2_macros.odb): $(BUILD)/%/2_2_macros.odb: $(BUILD)/%/2_1_floorplan.odb flow/pd/macros.py flow/pd/%.cfg.tcl $(PD_COMMON)
	$(PD_PY) flow/pd/macros.py $(PD_CHECK)

# The table copies the north pins of the engines, so it waits for the engine's pins.
$(BUILD)/pse_table/2_3_pins.odb: $(BUILD)/pse_engine/2_3_pins.odb

$(PD_LEVELS:%=$(BUILD)/%/2_3_pins.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/2_3_pins.odb): $(BUILD)/%/2_3_pins.odb: $(BUILD)/%/2_2_macros.odb flow/pd/pins.tcl flow/pd/%.cfg.tcl $(PD_COMMON)
	$(PD_TCL) flow/pd/pins.tcl $(PD_CHECK)

$(PD_LEVELS:%=$(BUILD)/%/2_4_grid.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/2_4_grid.odb): $(BUILD)/%/2_4_grid.odb: $(BUILD)/%/2_3_pins.odb flow/pd/pdn.tcl flow/pd/%.cfg.tcl $(PD_COMMON)
	$(PD_TCL) flow/pd/pdn.tcl $(PD_CHECK)

$(PD_LEVELS:%=$(BUILD)/%/2_floorplan.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/2_floorplan.odb): $(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_4_grid.odb flow/pd/scan.py flow/pd/%.cfg.tcl $(PD_COMMON)
	$(PD_PY) flow/pd/scan.py $(PD_CHECK)
	grep swapped $(PD_LOG)

# PLACEMENT
$(PD_LEVELS:%=$(BUILD)/%/3_gplace.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/3_gplace.odb): $(BUILD)/%/3_gplace.odb: $(BUILD)/%/2_floorplan.odb flow/pd/gplace.tcl flow/pd/%.cfg.tcl flow/sdc/%.sdc $(PD_TIMING)
	$(PD_TCL) flow/pd/gplace.tcl $(PD_CHECK)

$(PD_LEVELS:%=$(BUILD)/%/3_resized.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/3_resized.odb): $(BUILD)/%/3_resized.odb: $(BUILD)/%/3_gplace.odb flow/pd/resize.tcl flow/pd/%.cfg.tcl flow/sdc/%.sdc $(PD_TIMING)
	$(PD_TCL) flow/pd/resize.tcl $(PD_CHECK)

$(PD_LEVELS:%=$(BUILD)/%/3_dplace.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/3_dplace.odb): $(BUILD)/%/3_dplace.odb: $(BUILD)/%/3_resized.odb flow/pd/dplace.tcl flow/pd/%.cfg.tcl flow/sdc/%.sdc $(PD_TIMING)
	$(PD_TCL) flow/pd/dplace.tcl $(PD_CHECK)

$(PD_LEVELS:%=$(BUILD)/%/3_place.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/3_place.odb): $(BUILD)/%/3_place.odb: $(BUILD)/%/3_dplace.odb flow/pd/repair.tcl flow/pd/%.cfg.tcl flow/sdc/%.sdc $(PD_TIMING)
	$(PD_TCL) flow/pd/repair.tcl $(PD_CHECK)
	head -n 6 $(@D)/3_place.rpt

# ROUTING CHECK
$(PD_LEVELS:%=$(BUILD)/%/3_groute.rpt): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/3_groute.rpt): $(BUILD)/%/3_groute.rpt: $(BUILD)/%/3_place.odb flow/pd/groute.tcl \
  flow/pd/congestion.py flow/pd/%.cfg.tcl $(PD_COMMON)
	rm -f $(@D)/3_groute_congestion.rpt
	$(PD_TCL) flow/pd/groute.tcl $(PD_CHECK)
	sed -n '/Final congestion report/,/^Total/p' $(PD_LOG) > $@
	touch $(@D)/3_groute_congestion.rpt
	$(PD_ENV) $(OPENROAD) -python -no_init -exit flow/pd/congestion.py 2>/dev/null | sed -n '/^region/,$$p' >> $@
	cat $@

# VIEWS
# Each corner is written in a session of its own, since a second corner in the same session changes the first.
define pd_views
$(BUILD)/$(1)/$(1)_$(2).lib: LEVEL = $(1)
$(BUILD)/$(1)/$(1)_$(2).lib: CORNER = $(2)
$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/3_place.odb flow/pd/views.tcl flow/pd/$(1).cfg.tcl flow/sdc/$(1).sdc $$(PD_TIMING)
	$$(PD_TCL) flow/pd/views.tcl $$(PD_CHECK)
endef
$(foreach level,$(PD_LEVELS),$(foreach corner,SS TT FF,$(eval $(call pd_views,$(level),$(corner)))))

$(PD_LEVELS:%=runs/img/%_place.png): LEVEL = $*
$(PD_LEVELS:%=runs/img/%_place.png): runs/img/%_place.png: $(BUILD)/%/3_place.odb flow/pd/image.py
	mkdir -p runs/img $(BUILD)/$*/logs
	$(PD_ENV) $(OPENROAD) -python -no_init -exit flow/pd/image.py > $(BUILD)/$*/logs/image.log 2>&1 || \
	  { tail -n 30 $(BUILD)/$*/logs/image.log; exit 1; }

# TARGETS
.PHONY: floorplan-engine gplace-engine place-engine groute-engine views-engine image-engine abstract-engine
.PHONY: floorplan-table gplace-table place-table groute-table views-table image-table abstract-table
.SECONDARY:

floorplan-engine: $(BUILD)/pse_engine/2_floorplan.odb
abstract-engine: $(BUILD)/pse_engine/2_3_pins.odb
gplace-engine: $(BUILD)/pse_engine/3_gplace.odb
place-engine: $(BUILD)/pse_engine/3_place.odb
groute-engine: $(BUILD)/pse_engine/3_groute.rpt
views-engine: $(BUILD)/pse_engine/pse_engine_SS.lib $(BUILD)/pse_engine/pse_engine_TT.lib $(BUILD)/pse_engine/pse_engine_FF.lib
image-engine: runs/img/pse_engine_place.png

floorplan-table: $(BUILD)/pse_table/2_floorplan.odb
abstract-table: $(BUILD)/pse_table/2_3_pins.odb
gplace-table: $(BUILD)/pse_table/3_gplace.odb
place-table: $(BUILD)/pse_table/3_place.odb
groute-table: $(BUILD)/pse_table/3_groute.rpt
views-table: $(BUILD)/pse_table/pse_table_SS.lib $(BUILD)/pse_table/pse_table_TT.lib $(BUILD)/pse_table/pse_table_FF.lib
image-table: runs/img/pse_table_place.png

# CI GATE
# Unconstrained endpoints, illegal macros and unconnected supplies fail here, and so does any constraint that
# matches nothing, which the timer reports while it reads the SDC (STA-0366 for a port, for example).
.PHONY: gate-engine gate-table
gate-engine: $(BUILD)/pse_engine/3_gate.log
gate-table: $(BUILD)/pse_table/3_gate.log
$(PD_LEVELS:%=$(BUILD)/%/3_gate.log): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/3_gate.log): $(BUILD)/%/3_gate.log: $(BUILD)/%/3_gplace.odb flow/pd/gate.tcl $(PD_TIMING)
	mkdir -p $(@D)/logs
	$(PD_ENV) $(OPENROAD) -no_init -no_splash -exit flow/pd/gate.tcl > $(@D)/logs/3_gate.log 2>&1 || { cat $(@D)/logs/3_gate.log; exit 1; }
	! sed -n '/^SDC BEGIN/,/^SDC END/p' $(@D)/logs/3_gate.log | grep -E 'not found|STA-03[0-9][0-9]'
	grep 'GATE PASS' $(@D)/logs/3_gate.log
	cp $(@D)/logs/3_gate.log $@

# CLOCK TREE
# The back end starts from the database with stitched chains and loads SS and FF together for repair.
PD_BACKEND = $(PD_COMMON) flow/pd/corners.tcl flow/pd/report.tcl

# The table matches the engine's insertion delay, which the engine's repaired tree writes to 4_cts.clock.
$(BUILD)/pse_table/4_1_cts.odb: $(BUILD)/pse_engine/4_cts.odb

$(PD_LEVELS:%=$(BUILD)/%/4_1_cts.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/4_1_cts.odb): $(BUILD)/%/4_1_cts.odb: $(BUILD)/%/3_scan.odb flow/pd/cts.tcl flow/pd/%.cfg.tcl \
  flow/sdc/%.sdc $(PD_BACKEND)
	$(PD_TCL) flow/pd/cts.tcl $(PD_CHECK)
	grep -E '^(clock|.*hung on)' $(PD_LOG) | tail -n 8

$(PD_LEVELS:%=$(BUILD)/%/4_cts.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/4_cts.odb): $(BUILD)/%/4_cts.odb: $(BUILD)/%/4_1_cts.odb flow/pd/post_cts.tcl flow/pd/%.cfg.tcl \
  flow/sdc/%.sdc $(PD_BACKEND)
	$(PD_TCL) flow/pd/post_cts.tcl $(PD_CHECK)
	grep -E '^(wns|tns|hold|clock|SLVT)' $(PD_LOG)

# ROUTING
$(PD_LEVELS:%=$(BUILD)/%/5_route.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/5_route.odb): $(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb flow/pd/route.tcl flow/pd/sram_access.tcl \
  flow/pd/%.cfg.tcl flow/sdc/%.sdc $(PD_BACKEND)
	$(PD_TCL) flow/pd/route.tcl $(PD_CHECK)
	grep -E '^Total  |violations' $(PD_LOG) | tail -n 4

# ECO
# Repair on the parasitics extracted from the routed database, then the router again on the nets that changed.
$(PD_LEVELS:%=$(BUILD)/%/5_2_eco.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/5_2_eco.odb): $(BUILD)/%/5_2_eco.odb: $(BUILD)/%/5_route.odb flow/pd/eco.tcl flow/pd/port_buffers.tcl flow/pd/driver_sizing.tcl \
  flow/pd/sram_access.tcl flow/pd/%.cfg.tcl flow/sdc/%.sdc $(PD_BACKEND)
	$(PD_TCL) flow/pd/eco.tcl $(PD_CHECK)
	grep '^eco ' $(PD_LOG)

# MARKERS
# The nets of the markers that the ECO round leaves are routed again alone, with new global routes. The table's
# finish stage reads it; the engine's ECO round leaves no marker.
$(PD_LEVELS:%=$(BUILD)/%/5_3_markers.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/5_3_markers.odb): $(BUILD)/%/5_3_markers.odb: $(BUILD)/%/5_2_eco.odb flow/pd/markers.tcl \
  flow/pd/sram_access.tcl flow/pd/%.cfg.tcl $(PD_COMMON)
	$(PD_TCL) flow/pd/markers.tcl $(PD_CHECK)
	grep '^markers' $(PD_LOG)

# FINISH
# Fill, the final database with its DEF, netlist, abstract and SPEF, then the GDS, from the engine's ECO round and
# the table's markers stage.
FINISH_STAGE_pse_engine = 5_2_eco
FINISH_STAGE_pse_table = 5_3_markers
$(BUILD)/pse_engine/6_final.odb: $(BUILD)/pse_engine/$(FINISH_STAGE_pse_engine).odb
$(BUILD)/pse_table/6_final.odb: $(BUILD)/pse_table/$(FINISH_STAGE_pse_table).odb
$(PD_LEVELS:%=$(BUILD)/%/6_final.odb): LEVEL = $*
$(PD_LEVELS:%=$(BUILD)/%/6_final.odb): private PD_ENV += FINISH_DB=$(BUILD)/$(LEVEL)/$(FINISH_STAGE_$(LEVEL)).odb
$(PD_LEVELS:%=$(BUILD)/%/6_final.odb): $(BUILD)/%/6_final.odb: flow/pd/finish.tcl flow/pd/%.cfg.tcl \
  flow/sdc/%.sdc $(PD_BACKEND)
	$(PD_TCL) flow/pd/finish.tcl $(PD_CHECK)
	head -n 4 $(@D)/6_final.rpt

$(PD_LEVELS:%=$(BUILD)/%/6_final.gds): $(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/pd/gds.py $(SRAM_LEF)
	klayout -zz -r flow/pd/gds.py -rd design=$* -rd def_file=$(@D)/6_final.def -rd out_file=$@ \
	  > $(@D)/logs/6_gds.log 2>&1 || { tail -n 30 $(@D)/logs/6_gds.log; exit 1; }
	tail -n 1 $(@D)/logs/6_gds.log

# FINAL VIEWS
# One session a corner, as for the placed views, which these copies then replace for the top.
define pd_final_views
$(BUILD)/$(1)/6_final_$(2).lib: LEVEL = $(1)
$(BUILD)/$(1)/6_final_$(2).lib: CORNER = $(2)
$(BUILD)/$(1)/6_final_$(2).lib: $(BUILD)/$(1)/6_final.odb flow/pd/final_views.tcl flow/pd/$(1).cfg.tcl flow/sdc/$(1).sdc \
  $$(PD_TIMING)
	$$(PD_TCL) flow/pd/final_views.tcl $$(PD_CHECK)
	cp $$@ $(BUILD)/$(1)/$(1)_$(2).lib
endef
$(foreach level,$(PD_LEVELS),$(foreach corner,SS TT FF,$(eval $(call pd_final_views,$(level),$(corner)))))

$(PD_LEVELS:%=runs/img/%_route.png): LEVEL = $*
$(PD_LEVELS:%=runs/img/%_route.png): runs/img/%_route.png: $(BUILD)/%/6_final.odb flow/pd/image.py
	$(PD_ENV) IMAGE_STAGE=6_final IMAGE_TAG=route $(OPENROAD) -python -no_init -exit flow/pd/image.py \
	  > $(BUILD)/$*/logs/image_route.log 2>&1 || { tail -n 30 $(BUILD)/$*/logs/image_route.log; exit 1; }

# PICTURES
# Each picture names the run that made the build it is drawn from, given as PICTURE_RUN_pse_engine and so on.
# One without a name says so in its title.
PICTURE_THREADS ?= 2
PICTURE_COMMON = flow/pd/picture.py
PICTURE_PY = THREADS=$(PICTURE_THREADS) PICTURE_RUN="$(PICTURE_RUN_$(LEVEL))" PICTURE_PNG=$@ \
  $(OPENROAD) -python -no_init -exit
PICTURE_LOG = $(BUILD)/$(LEVEL)/logs/image_$(basename $(notdir $@)).log
PICTURE_CHECK = > $(PICTURE_LOG) 2>&1 || { tail -n 30 $(PICTURE_LOG); exit 1; }

$(PD_LEVELS:%=runs/img/%_units.png): LEVEL = $*
$(PD_LEVELS:%=runs/img/%_units.png): runs/img/%_units.png: $(BUILD)/%/6_final.odb flow/pd/unit_image.py $(PICTURE_COMMON)
	mkdir -p runs/img $(BUILD)/$*/logs
	LEVEL=$* PICTURE_ODB=$< $(PICTURE_PY) flow/pd/unit_image.py $(PICTURE_CHECK)
	grep '^unit ' $(PICTURE_LOG)

runs/img/pse_table_returns.png: LEVEL = pse_table
runs/img/pse_table_returns.png: $(BUILD)/pse_table/6_final.odb flow/pd/returns_image.py $(PICTURE_COMMON)
	mkdir -p runs/img $(BUILD)/pse_table/logs
	PICTURE_ODB=$< $(PICTURE_PY) flow/pd/returns_image.py $(PICTURE_CHECK)
	grep '^E[0-3] ' $(PICTURE_LOG)

# The route stage writes its global route as 5_1_groute.odb, with its log under the stage's own name.
runs/img/pse_table_congestion.png: LEVEL = pse_table
runs/img/pse_table_congestion.png: $(BUILD)/pse_table/5_route.odb flow/pd/congestion_image.py flow/pd/pse_table.cfg.tcl \
  $(PICTURE_COMMON)
	mkdir -p runs/img $(BUILD)/pse_table/logs
	LEVEL=pse_table PICTURE_ODB=$(BUILD)/pse_table/5_1_groute.odb PICTURE_STAGE_LOG=$(BUILD)/pse_table/logs/5_route.log \
	  PICTURE_REPORT=$(BUILD)/pse_table/5_1_groute_congestion.rpt $(PICTURE_PY) flow/pd/congestion_image.py $(PICTURE_CHECK)
	grep '^gcells' $(PICTURE_LOG)

.PHONY: pictures-engine pictures-table
pictures-engine: runs/img/pse_engine_units.png
pictures-table: runs/img/pse_table_units.png runs/img/pse_table_returns.png runs/img/pse_table_congestion.png

# BACK-END TARGETS
.PHONY: cts-engine route-engine eco-engine final-engine gds-engine final-views-engine backend-engine
.PHONY: cts-table route-table eco-table markers-table final-table gds-table final-views-table backend-table

cts-engine: $(BUILD)/pse_engine/4_cts.odb
route-engine: $(BUILD)/pse_engine/5_route.odb
eco-engine: $(BUILD)/pse_engine/5_2_eco.odb
final-engine: $(BUILD)/pse_engine/6_final.odb
gds-engine: $(BUILD)/pse_engine/6_final.gds
final-views-engine: $(foreach corner,SS TT FF,$(BUILD)/pse_engine/6_final_$(corner).lib)
backend-engine: gds-engine final-views-engine runs/img/pse_engine_route.png pictures-engine

cts-table: $(BUILD)/pse_table/4_cts.odb
route-table: $(BUILD)/pse_table/5_route.odb
eco-table: $(BUILD)/pse_table/5_2_eco.odb
markers-table: $(BUILD)/pse_table/5_3_markers.odb
final-table: $(BUILD)/pse_table/6_final.odb
gds-table: $(BUILD)/pse_table/6_final.gds
final-views-table: $(foreach corner,SS TT FF,$(BUILD)/pse_table/6_final_$(corner).lib)
backend-table: gds-table final-views-table runs/img/pse_table_route.png pictures-table
