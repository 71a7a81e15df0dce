# Layout by laypnr (flow/<level>/*.tcl), GDS by KLayout, pictures by openroad

LAYOUT := laypnr
PICTURE := openroad
LAYOUT_THREADS ?= 4
LAYOUT_VERSION := $(shell $(LAYOUT) --version 2>/dev/null)

ENGINE_NETLIST ?= $(BUILD)/chcomp_engine/synth/chcomp_engine.v
TOP_NETLIST ?= $(BUILD)/chcomp/synth/chcomp.v
ENGINE_SDC := constraints/chcomp_engine.func.sdc
TOP_SDC := constraints/chcomp.func.sdc
ENGINE_MODE_SDCS := $(ENGINE_SDC) constraints/chcomp_engine.shift.sdc
TOP_MODE_SDCS := $(TOP_SDC) constraints/chcomp.shift.sdc
ENGINE_VIEWS := $(BUILD)/chcomp_engine/views
LAYOUT_COMMON := $(addprefix flow/common/,kit.tcl picture.tcl report_timing.tcl scan.tcl)

layout_env = PLATFORM_DIR=$(KIT_PLATFORM_DIR) BUILD_DIR=$(BUILD)/$(1) LAYOUT_THREADS=$(LAYOUT_THREADS)

# $(call layout_stage,LEVEL,STAGE,INPUTS,ENVIRONMENT,OUTPUTS)
# The stage is redone when the content of its inputs or its environment changes.
define layout_stage
$(eval $(call content_stamp,$(BUILD)/$(1)/$(2)/inputs.sha,$(3) $(LAYOUT_COMMON) flow/$(1)/settings.tcl flow/$(1)/$(2).tcl,$(4) $(LAYOUT_VERSION)))

$(BUILD)/$(1)/$(2)/$(1).odb $(5) &: $(BUILD)/$(1)/$(2)/inputs.sha
	@mkdir -p $(BUILD)/$(1)/$(2)
	$(call layout_env,$(1)) $(4) $(LAYOUT) -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	grep -E '^($(2)|timing|scan|pins|floorplan):' $(BUILD)/$(1)/$(2)/$(2).log
endef

# engine
$(eval $(call layout_stage,chcomp_engine,floorplan,$(ENGINE_NETLIST) $(ENGINE_SDC) flow/chcomp_engine/pins.tcl flow/common/abstract.tcl,NETLIST=$(ENGINE_NETLIST) SDC=$(ENGINE_SDC),))
$(eval $(call layout_stage,chcomp_engine,pdn,$(BUILD)/chcomp_engine/floorplan/chcomp_engine.odb,,))
$(eval $(call layout_stage,chcomp_engine,place,$(BUILD)/chcomp_engine/pdn/chcomp_engine.odb $(ENGINE_SDC) flow/common/abstract.tcl,SDC=$(ENGINE_SDC) VIEWS_DIR=$(ENGINE_VIEWS),$(ENGINE_VIEWS)/chcomp_engine.lef $(ENGINE_VIEWS)/chcomp_engine.slow.lib))

# top, on the placed engine's abstract and timing view
TOP_ENGINE_VIEWS := ENGINE_LEF=$(ENGINE_VIEWS)/chcomp_engine.lef ENGINE_LIB=$(ENGINE_VIEWS)/chcomp_engine.slow.lib
$(eval $(call layout_stage,chcomp,floorplan,$(TOP_NETLIST) $(TOP_SDC) flow/chcomp/pins.tcl $(ENGINE_VIEWS)/chcomp_engine.lef $(ENGINE_VIEWS)/chcomp_engine.slow.lib,NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) $(TOP_ENGINE_VIEWS),))
$(eval $(call layout_stage,chcomp,pdn,$(BUILD)/chcomp/floorplan/chcomp.odb,$(TOP_ENGINE_VIEWS),))
$(eval $(call layout_stage,chcomp,place,$(BUILD)/chcomp/pdn/chcomp.odb $(TOP_SDC) $(ENGINE_VIEWS)/chcomp_engine.slow.lib,SDC=$(TOP_SDC) $(TOP_ENGINE_VIEWS),))

.PHONY: floorplan-engine pdn-engine place-engine floorplan-top pdn-top place-top place check-floorplan layout-pictures
floorplan-engine: $(BUILD)/chcomp_engine/floorplan/chcomp_engine.odb
pdn-engine: $(BUILD)/chcomp_engine/pdn/chcomp_engine.odb
place-engine: $(BUILD)/chcomp_engine/place/chcomp_engine.odb
floorplan-top: $(BUILD)/chcomp/floorplan/chcomp.odb
pdn-top: $(BUILD)/chcomp/pdn/chcomp.odb
place-top: $(BUILD)/chcomp/place/chcomp.odb
place: place-engine place-top

# floorplan and scan targets on the placed levels
check-floorplan: $(BUILD)/chcomp_engine/place/chcomp_engine.odb $(BUILD)/chcomp/place/chcomp.odb
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --build $(BUILD) --kit $(KIT_PLATFORM_DIR)

# pictures from the placed DEF, averaged down to a small palette file
doc/images/chcomp_engine_placed.png: $(BUILD)/chcomp_engine/place/chcomp_engine.odb flow/common/picture.tcl scripts/shrink_png.py
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_PLATFORM_DIR) DEF=$(BUILD)/chcomp_engine/place/chcomp_engine.def \
	  IMAGE=$(BUILD)/pictures/chcomp_engine.png $(PICTURE) -no_init -exit flow/common/picture.tcl > $(BUILD)/pictures/chcomp_engine.log 2>&1
	python3 scripts/shrink_png.py $(BUILD)/pictures/chcomp_engine.png $@ 2

doc/images/chcomp_placed.png: $(BUILD)/chcomp/place/chcomp.odb flow/common/picture.tcl scripts/shrink_png.py
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_PLATFORM_DIR) DEF=$(BUILD)/chcomp/place/chcomp.def \
	  EXTRA_LEF=$(ENGINE_VIEWS)/chcomp_engine.lef IMAGE=$(BUILD)/pictures/chcomp.png IMAGE_WIDTH=2400 \
	  $(PICTURE) -no_init -exit flow/common/picture.tcl > $(BUILD)/pictures/chcomp.log 2>&1
	python3 scripts/shrink_png.py $(BUILD)/pictures/chcomp.png $@ 4

layout-pictures: doc/images/chcomp_engine_placed.png doc/images/chcomp_placed.png

# after placement: each stage starts from a copy of the one before, so a new
# placement elsewhere in build/ cannot change a run under way
ROUTE_THREADS ?= 6
# ECO_HOLD_MARGIN=PS on the command line overrides the ECO's hold margin
ECO_ENV = MODE_SDCS="$(1)" $(if $(ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

# $(call layout_step,LEVEL,STAGE,FROM,INPUTS,ENVIRONMENT,OUTPUTS)
define layout_step
$(eval $(call content_stamp,$(BUILD)/$(1)/$(2)/inputs.sha,$(3) $(4) $(LAYOUT_COMMON) flow/common/corners.tcl $(wildcard flow/common/$(2).tcl) flow/$(1)/settings.tcl flow/$(1)/closing_settings.tcl flow/$(1)/$(2).tcl,$(5) $(LAYOUT_VERSION)))

$(BUILD)/$(1)/$(2)/$(1).odb $(6) &: $(BUILD)/$(1)/$(2)/inputs.sha
	@mkdir -p $(BUILD)/$(1)/$(2)
	cp $(3) $(BUILD)/$(1)/$(2)/input.odb
	$(call layout_env,$(1)) $(5) $(LAYOUT) -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	grep -E '^($(2)|timing|route|antenna|fill):' $(BUILD)/$(1)/$(2)/$(2).log
endef

ENGINE_STAGES := $(BUILD)/chcomp_engine
$(eval $(call layout_step,chcomp_engine,cts,$(ENGINE_STAGES)/place/chcomp_engine.odb,$(ENGINE_SDC),SDC=$(ENGINE_SDC),))
$(eval $(call layout_step,chcomp_engine,grt,$(ENGINE_STAGES)/cts/chcomp_engine.odb,$(ENGINE_SDC),SDC=$(ENGINE_SDC) LAYOUT_THREADS=$(ROUTE_THREADS),))
$(eval $(call layout_step,chcomp_engine,route,$(ENGINE_STAGES)/grt/chcomp_engine.odb,$(ENGINE_SDC),SDC=$(ENGINE_SDC) LAYOUT_THREADS=$(ROUTE_THREADS),))
$(eval $(call layout_step,chcomp_engine,eco,$(ENGINE_STAGES)/route/chcomp_engine.odb,$(ENGINE_MODE_SDCS),$(call ECO_ENV,$(ENGINE_MODE_SDCS)) LAYOUT_THREADS=$(ROUTE_THREADS),$(ENGINE_STAGES)/eco/changes.rpt))
$(eval $(call layout_step,chcomp_engine,final,$(ENGINE_STAGES)/eco/chcomp_engine.odb,$(ENGINE_SDC),SDC=$(ENGINE_SDC) LAYOUT_THREADS=$(ROUTE_THREADS),$(ENGINE_STAGES)/final/chcomp_engine.def))

.PHONY: cts-engine grt-engine route-engine eco-engine final-engine gds-engine views-engine
cts-engine: $(ENGINE_STAGES)/cts/chcomp_engine.odb
grt-engine: $(ENGINE_STAGES)/grt/chcomp_engine.odb
route-engine: $(ENGINE_STAGES)/route/chcomp_engine.odb
eco-engine: $(ENGINE_STAGES)/eco/chcomp_engine.odb
final-engine: $(ENGINE_STAGES)/final/chcomp_engine.odb

# GDS by KLayout from the routed DEF and the kit's cell layouts. fakeram has
# no layout and stays an empty cell.
KLAYOUT := klayout
STREAM_LEFS = $(addprefix $(KIT_PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef)
STREAM_GDS = $(wildcard $(KIT_PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(ENGINE_STAGES)/gds/chcomp_engine.gds: $(ENGINE_STAGES)/final/chcomp_engine.def flow/common/stream.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$< -rd gds_out=$@ \
	  -rd lyt=$(KIT_PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(STREAM_LEFS))" \
	  -rd cell_gds="$(abspath $(STREAM_GDS))" -rd empty='fakeram.*' > $(@D)/stream.log 2>&1 \
	  || { tail -20 $(@D)/stream.log; exit 1; }
	grep '^stream:' $(@D)/stream.log

# hand-off views of the routed engine, from an SDC without driving cells
ENGINE_VIEW_SDC := $(ENGINE_VIEWS)/chcomp_engine.view.sdc
ROUTED_VIEWS := $(ENGINE_VIEWS)/chcomp_engine_routed.slow.lib $(ENGINE_VIEWS)/chcomp_engine_routed.fast.lib

$(ENGINE_VIEW_SDC): $(ENGINE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ENGINE_VIEWS)/chcomp_engine_routed.slow.lib $(ENGINE_VIEWS)/chcomp_engine_routed.lef &: $(ENGINE_STAGES)/final/chcomp_engine.odb $(ENGINE_VIEW_SDC) flow/chcomp_engine/views.tcl flow/common/corners.tcl flow/common/abstract.tcl
	$(call layout_env,chcomp_engine) CORNER=slow VIEWS_DIR=$(ENGINE_VIEWS) VIEW_SDC=$(ENGINE_VIEW_SDC) \
	  $(LAYOUT) -exit flow/chcomp_engine/views.tcl > $(ENGINE_VIEWS)/views_slow.log 2>&1 || { tail -20 $(ENGINE_VIEWS)/views_slow.log; exit 1; }

$(ENGINE_VIEWS)/chcomp_engine_routed.fast.lib: $(ENGINE_STAGES)/final/chcomp_engine.odb $(ENGINE_VIEW_SDC) flow/chcomp_engine/views.tcl flow/common/corners.tcl
	$(call layout_env,chcomp_engine) CORNER=fast VIEWS_DIR=$(ENGINE_VIEWS) VIEW_SDC=$(ENGINE_VIEW_SDC) \
	  $(LAYOUT) -exit flow/chcomp_engine/views.tcl > $(ENGINE_VIEWS)/views_fast.log 2>&1 || { tail -20 $(ENGINE_VIEWS)/views_fast.log; exit 1; }

$(ENGINE_VIEWS)/chcomp_engine_routed.typical.lib: $(ENGINE_STAGES)/final/chcomp_engine.odb $(ENGINE_VIEW_SDC) flow/chcomp_engine/views.tcl flow/common/corners.tcl
	$(call layout_env,chcomp_engine) CORNER=typical VIEWS_DIR=$(ENGINE_VIEWS) VIEW_SDC=$(ENGINE_VIEW_SDC) \
	  $(LAYOUT) -exit flow/chcomp_engine/views.tcl > $(ENGINE_VIEWS)/views_typical.log 2>&1 || { tail -20 $(ENGINE_VIEWS)/views_typical.log; exit 1; }

# views of the placed engine at every corner, for the top's early checks
PLACED_VIEWS := $(foreach corner,slow typical fast,$(ENGINE_VIEWS)/chcomp_engine_placed.$(corner).lib)

$(ENGINE_VIEWS)/chcomp_engine_placed.%.lib: $(ENGINE_STAGES)/place/chcomp_engine.odb $(ENGINE_VIEW_SDC) flow/chcomp_engine/views.tcl
	$(call layout_env,chcomp_engine) CORNER=$* STAGE=place VIEW_NAME=chcomp_engine_placed VIEWS_DIR=$(ENGINE_VIEWS) VIEW_SDC=$(ENGINE_VIEW_SDC) \
	  $(LAYOUT) -exit flow/chcomp_engine/views.tcl > $(ENGINE_VIEWS)/views_placed_$*.log 2>&1 || { tail -20 $(ENGINE_VIEWS)/views_placed_$*.log; exit 1; }

.PHONY: views-engine-placed
views-engine-placed: $(PLACED_VIEWS)

gds-engine: $(ENGINE_STAGES)/gds/chcomp_engine.gds
views-engine: $(ROUTED_VIEWS) $(ENGINE_VIEWS)/chcomp_engine_routed.typical.lib $(ENGINE_VIEWS)/chcomp_engine_routed.lef

doc/images/chcomp_engine_routed.png: $(ENGINE_STAGES)/final/chcomp_engine.odb flow/common/routed_picture.tcl scripts/shrink_png.py
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_PLATFORM_DIR) DEF=$(ENGINE_STAGES)/final/chcomp_engine.def \
	  IMAGE=$(BUILD)/pictures/chcomp_engine_routed.png IMAGE_WIDTH=1600 $(PICTURE) -no_init -exit flow/common/routed_picture.tcl \
	  > $(BUILD)/pictures/chcomp_engine_routed.log 2>&1
	python3 scripts/shrink_png.py $(BUILD)/pictures/chcomp_engine_routed.png $@ 3

layout-pictures: doc/images/chcomp_engine_routed.png

# top after placement, on the routed engine's views
TOP_STAGES := $(BUILD)/chcomp
TOP_ROUTED_VIEWS := ENGINE_SLOW_LIB=$(ENGINE_VIEWS)/chcomp_engine_routed.slow.lib ENGINE_FAST_LIB=$(ENGINE_VIEWS)/chcomp_engine_routed.fast.lib
TOP_STEP_INPUTS := $(TOP_SDC) flow/chcomp/open_stage.tcl $(ROUTED_VIEWS)
$(eval $(call layout_step,chcomp,cts,$(TOP_STAGES)/place/chcomp.odb,$(TOP_STEP_INPUTS),SDC=$(TOP_SDC) $(TOP_ROUTED_VIEWS),))
$(eval $(call layout_step,chcomp,grt,$(TOP_STAGES)/cts/chcomp.odb,$(TOP_STEP_INPUTS),SDC=$(TOP_SDC) $(TOP_ROUTED_VIEWS) LAYOUT_THREADS=$(ROUTE_THREADS),))
$(eval $(call layout_step,chcomp,route,$(TOP_STAGES)/grt/chcomp.odb,$(TOP_STEP_INPUTS),SDC=$(TOP_SDC) $(TOP_ROUTED_VIEWS) LAYOUT_THREADS=$(ROUTE_THREADS),))
$(eval $(call layout_step,chcomp,eco,$(TOP_STAGES)/route/chcomp.odb,$(TOP_STEP_INPUTS) $(TOP_MODE_SDCS),$(call ECO_ENV,$(TOP_MODE_SDCS)) $(TOP_ROUTED_VIEWS) LAYOUT_THREADS=$(ROUTE_THREADS),$(TOP_STAGES)/eco/changes.rpt))
$(eval $(call layout_step,chcomp,final,$(TOP_STAGES)/eco/chcomp.odb,$(TOP_STEP_INPUTS),SDC=$(TOP_SDC) $(TOP_ROUTED_VIEWS) LAYOUT_THREADS=$(ROUTE_THREADS),$(TOP_STAGES)/final/chcomp.def))

.PHONY: cts-top grt-top route-top eco-top final-top
cts-top: $(TOP_STAGES)/cts/chcomp.odb
grt-top: $(TOP_STAGES)/grt/chcomp.odb
route-top: $(TOP_STAGES)/route/chcomp.odb
eco-top: $(TOP_STAGES)/eco/chcomp.odb
final-top: $(TOP_STAGES)/final/chcomp.odb

# $(call top_gds,DEF) streams a top's DEF with the engine's GDS into the target
define top_gds
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(1) -rd gds_out=$@ \
	  -rd lyt=$(KIT_PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(STREAM_LEFS) $(ENGINE_VIEWS)/chcomp_engine.lef)" \
	  -rd cell_gds="$(abspath $(STREAM_GDS) $(ENGINE_STAGES)/gds/chcomp_engine.gds)" -rd empty='fakeram.*' > $(@D)/stream.log 2>&1 \
	  || { tail -20 $(@D)/stream.log; exit 1; }
	grep '^stream:' $(@D)/stream.log
endef

$(TOP_STAGES)/gds/chcomp.gds: $(TOP_STAGES)/final/chcomp.def $(ENGINE_STAGES)/gds/chcomp_engine.gds flow/common/stream.py
	$(call top_gds,$<)

.PHONY: gds-top
gds-top: $(TOP_STAGES)/gds/chcomp.gds

# top abstract, with the sensor corridor open
TOP_VIEWS := $(BUILD)/chcomp/views
$(TOP_VIEWS)/chcomp.lef: $(TOP_STAGES)/final/chcomp.odb flow/chcomp/views.tcl flow/common/abstract.tcl
	@mkdir -p $(@D)
	$(call layout_env,chcomp) VIEWS_DIR=$(TOP_VIEWS) $(LAYOUT) -exit flow/chcomp/views.tcl > $(TOP_VIEWS)/views.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/views.log; exit 1; }
	grep -E '^(views|abstract):' $(TOP_VIEWS)/views.log

.PHONY: views-top
views-top: $(TOP_VIEWS)/chcomp.lef

doc/images/chcomp_routed.png: $(TOP_STAGES)/final/chcomp.odb flow/common/routed_picture.tcl scripts/shrink_png.py
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_PLATFORM_DIR) DEF=$(TOP_STAGES)/final/chcomp.def \
	  EXTRA_LEF=$(ENGINE_VIEWS)/chcomp_engine.lef IMAGE=$(BUILD)/pictures/chcomp_routed.png IMAGE_WIDTH=2400 \
	  $(PICTURE) -no_init -exit flow/common/routed_picture.tcl > $(BUILD)/pictures/chcomp_routed.log 2>&1
	python3 scripts/shrink_png.py $(BUILD)/pictures/chcomp_routed.png $@ 4

layout-pictures: doc/images/chcomp_routed.png

# hand-off views of both levels: GDS, LEF, Liberty a corner, netlist, SPEF, SDC
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
TOP_VIEW_SDC := $(TOP_VIEWS)/chcomp.view.sdc

$(TOP_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/chcomp_engine/chcomp_engine.spef: $(ENGINE_STAGES)/final/chcomp_engine.odb $(ENGINE_VIEW_SDC) flow/common/handoff.tcl
	@mkdir -p $(@D)
	$(call layout_env,chcomp_engine) LEVEL=chcomp_engine CORNER=slow HANDOFF_DIR=$(@D) VIEW_SDC=$(ENGINE_VIEW_SDC) \
	  $(LAYOUT) -exit flow/common/handoff.tcl > $(@D)/handoff.log 2>&1 || { tail -20 $(@D)/handoff.log; exit 1; }

$(HANDOFF)/chcomp/chcomp.%.lib: $(TOP_STAGES)/final/chcomp.odb $(TOP_VIEW_SDC) flow/common/handoff.tcl $(ENGINE_VIEWS)/chcomp_engine_routed.%.lib
	@mkdir -p $(@D)
	$(call layout_env,chcomp) LEVEL=chcomp CORNER=$* HANDOFF_DIR=$(@D) VIEW_SDC=$(TOP_VIEW_SDC) TIMING_MODEL=1 \
	  BLOCK_LIB=$(ENGINE_VIEWS)/chcomp_engine_routed.$*.lib \
	  $(LAYOUT) -exit flow/common/handoff.tcl > $(@D)/handoff_$*.log 2>&1 || { tail -20 $(@D)/handoff_$*.log; exit 1; }

.PHONY: views
views: views-engine gds-engine views-top gds-top $(HANDOFF)/chcomp_engine/chcomp_engine.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/chcomp/chcomp.$(corner).lib)
	cp $(ENGINE_STAGES)/gds/chcomp_engine.gds $(HANDOFF)/chcomp_engine/
	cp $(ENGINE_VIEWS)/chcomp_engine_routed.lef $(HANDOFF)/chcomp_engine/chcomp_engine.lef
	for corner in $(HANDOFF_CORNERS); do cp $(ENGINE_VIEWS)/chcomp_engine_routed.$$corner.lib $(HANDOFF)/chcomp_engine/chcomp_engine.$$corner.lib; done
	cp $(TOP_STAGES)/gds/chcomp.gds $(TOP_VIEWS)/chcomp.lef $(HANDOFF)/chcomp/
	ls -l $(HANDOFF)/chcomp_engine $(HANDOFF)/chcomp

# release 1.1: functional ECO on the routed top of release 1.0 (flow/chcomp/eco_*.tcl)
# The ECO starts from the top's routed database before fill, writes its
# netlist and DEF, draws the edits from the patched copy's synthesis
# (scripts/eco_patch.py), applies and routes them, and then runs the ECO
# repair stage, fill, GDS and views of release 1.0 on the result.
ECO1_LAYOUT := $(ECO1)/layout
ECO1_VIEWS := $(ECO1)/views
ECO1_HANDOFF := $(ECO1)/handoff/chcomp
ECO1_ENV = PLATFORM_DIR=$(KIT_PLATFORM_DIR) BUILD_DIR=$(ECO1_LAYOUT) LAYOUT_THREADS=$(ROUTE_THREADS) $(TOP_ROUTED_VIEWS)
# instances of the modules that the patch touches or adds, compared exactly
ECO1_EXACT := 'u_apb_regs.*' 'u_status_bridge.*' 'u_ingest_stalls.*' 'u_report_stalls.*'
ECO1_PATCH_LIBERTY := $(KIT_LIB_SS_LVT) $(KIT_LIB_SS_RVT) $(KIT_LIB_SS_SLVT) $(ENGINE_VIEWS)/chcomp_engine_routed.slow.lib

# $(call eco1_step,STAGE,FROM,INPUTS,ENVIRONMENT,SCRIPT,OUTPUTS)
define eco1_step
$(eval $(call content_stamp,$(ECO1_LAYOUT)/$(1)/inputs.sha,$(2) $(3) $(LAYOUT_COMMON) flow/common/corners.tcl flow/chcomp/settings.tcl flow/chcomp/closing_settings.tcl flow/chcomp/eco_settings.tcl flow/chcomp/open_stage.tcl $(5),$(4) $(LAYOUT_VERSION)))

$(ECO1_LAYOUT)/$(1)/chcomp.odb $(6) &: $(ECO1_LAYOUT)/$(1)/inputs.sha
	@mkdir -p $(ECO1_LAYOUT)/$(1)
	cp $(2) $(ECO1_LAYOUT)/$(1)/input.odb
	$(ECO1_ENV) $(4) $(LAYOUT) -exit $(5) > $(ECO1_LAYOUT)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(ECO1_LAYOUT)/$(1)/$(1).log; exit 1; }
	grep -E '^($(1)|timing|route|antenna|fill):' $(ECO1_LAYOUT)/$(1)/$(1).log
endef

$(eval $(call eco1_step,start,$(TOP_STAGES)/eco/chcomp.odb,,,flow/chcomp/eco_start.tcl,$(ECO1_LAYOUT)/start/chcomp.v $(ECO1_LAYOUT)/start/chcomp.def))

$(ECO1_LAYOUT)/edits.tcl: $(ECO1_LAYOUT)/start/chcomp.v $(ECO1_LAYOUT)/start/chcomp.def $(ECO1)/synth/chcomp.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(ECO1_LAYOUT)/start/chcomp.v --def $(ECO1_LAYOUT)/start/chcomp.def \
	  --new $(ECO1)/synth/chcomp.v --liberty $(ECO1_PATCH_LIBERTY) --prefix eco1_ --inserted 'scan_out*' \
	  --exact $(ECO1_EXACT) --out $@ > $(ECO1_LAYOUT)/edits.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/edits.log; exit 1; }
	grep -v 'changed u_status_bridge.status_data' $(ECO1_LAYOUT)/edits.log

$(eval $(call eco1_step,change,$(ECO1_LAYOUT)/start/chcomp.odb,$(ECO1_LAYOUT)/edits.tcl $(TOP_SDC) $(ROUTED_VIEWS),SDC=$(TOP_SDC) ECO_EDITS=$(ECO1_LAYOUT)/edits.tcl,flow/chcomp/eco_change.tcl,$(ECO1_LAYOUT)/change/changes.rpt $(ECO1_LAYOUT)/change/chcomp.v))
$(eval $(call eco1_step,eco,$(ECO1_LAYOUT)/change/chcomp.odb,$(TOP_MODE_SDCS) $(ROUTED_VIEWS) flow/common/eco.tcl,$(call ECO_ENV,$(TOP_MODE_SDCS)),flow/chcomp/eco.tcl,$(ECO1_LAYOUT)/eco/changes.rpt))
$(eval $(call eco1_step,final,$(ECO1_LAYOUT)/eco/chcomp.odb,$(TOP_SDC) $(ROUTED_VIEWS) flow/common/final.tcl,SDC=$(TOP_SDC),flow/chcomp/final.tcl,$(ECO1_LAYOUT)/final/chcomp.def $(ECO1_LAYOUT)/final/chcomp.v))

$(ECO1_LAYOUT)/gds/chcomp.gds: $(ECO1_LAYOUT)/final/chcomp.def $(ENGINE_STAGES)/gds/chcomp_engine.gds flow/common/stream.py
	$(call top_gds,$<)

$(ECO1_VIEWS)/chcomp.lef: $(ECO1_LAYOUT)/final/chcomp.odb flow/chcomp/views.tcl flow/common/abstract.tcl
	@mkdir -p $(@D)
	$(ECO1_ENV) VIEWS_DIR=$(ECO1_VIEWS) $(LAYOUT) -exit flow/chcomp/views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -20 $(@D)/views.log; exit 1; }
	grep -E '^(views|abstract):' $(@D)/views.log

$(ECO1_HANDOFF)/chcomp.%.lib: $(ECO1_LAYOUT)/final/chcomp.odb $(TOP_VIEW_SDC) flow/common/handoff.tcl $(ENGINE_VIEWS)/chcomp_engine_routed.%.lib
	@mkdir -p $(@D)
	$(ECO1_ENV) LEVEL=chcomp CORNER=$* HANDOFF_DIR=$(@D) VIEW_SDC=$(TOP_VIEW_SDC) TIMING_MODEL=1 \
	  BLOCK_LIB=$(ENGINE_VIEWS)/chcomp_engine_routed.$*.lib \
	  $(LAYOUT) -exit flow/common/handoff.tcl > $(@D)/handoff_$*.log 2>&1 || { tail -20 $(@D)/handoff_$*.log; exit 1; }

$(ECO1_HANDOFF)/chcomp.%.sdc: $(ECO1_LAYOUT)/final/chcomp.odb constraints/chcomp.%.sdc flow/common/handoff.tcl $(HANDOFF_ENGINE_LIB)
	@mkdir -p $(@D)
	$(ECO1_ENV) LEVEL=chcomp CORNER=slow MODE=$* MODE_SDC=constraints/chcomp.$*.sdc HANDOFF_DIR=$(@D) BLOCK_LIB=$(HANDOFF_ENGINE_LIB) \
	  $(LAYOUT) -exit flow/common/handoff.tcl > $(@D)/handoff_$*.log 2>&1 || { tail -20 $(@D)/handoff_$*.log; exit 1; }

# The edited netlist must hold the new synthesis's logic at every point; the
# start netlist, which does not, is the check's failing case.
.PHONY: check-eco1 check-eco1-self-test check-eco1-frozen
check-eco1: check-eco1-self-test $(ECO1_LAYOUT)/change/chcomp.v
	python3 scripts/eco_patch.py --verify --old $(ECO1_LAYOUT)/change/chcomp.v --new $(ECO1)/synth/chcomp.v \
	  --liberty $(ECO1_PATCH_LIBERTY) --prefix eco1_ --inserted 'scan_out*' --exact $(ECO1_EXACT)

check-eco1-self-test: $(ECO1_LAYOUT)/start/chcomp.v $(ECO1)/synth/chcomp.v
	! python3 scripts/eco_patch.py --verify --old $(ECO1_LAYOUT)/start/chcomp.v --new $(ECO1)/synth/chcomp.v \
	  --liberty $(ECO1_PATCH_LIBERTY) --prefix eco1_ --inserted 'scan_out*' --exact $(ECO1_EXACT) > $(ECO1_LAYOUT)/verify_start.log
	grep -E '^eco-patch: [0-9]+ points, [1-9][0-9]* differ' $(ECO1_LAYOUT)/verify_start.log

# The committed [frozen] table of the ECO's sign-off lists the cells that this build removed.
check-eco1-frozen: $(ECO1_LAYOUT)/change/changes.rpt $(ECO1_LAYOUT)/eco/changes.rpt
	python3 signoff/eco_frozen.py --start $(ECO1_LAYOUT)/start/chcomp.def --report $^ \
	  --reason "$(ECO1_FROZEN_REASON)" --out $(ECO1_LAYOUT)/chcomp_eco1.frozen.toml
	diff -u signoff/chcomp_eco1.frozen.toml $(ECO1_LAYOUT)/chcomp_eco1.frozen.toml

ECO1_FROZEN_REASON := the ECO removes the old logic of the changed registers' inputs, which no longer drives anything

.PHONY: eco1 views-eco1
eco1: $(ECO1_LAYOUT)/gds/chcomp.gds
views-eco1: eco1 views $(ECO1_VIEWS)/chcomp.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF)/chcomp.$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(ECO1_HANDOFF)/chcomp.$(mode).sdc)
	cp $(ECO1_LAYOUT)/gds/chcomp.gds $(ECO1_VIEWS)/chcomp.lef $(ECO1_HANDOFF)/
	rm -rf $(ECO1)/handoff/chcomp_engine
	cp -r $(HANDOFF)/chcomp_engine $(ECO1)/handoff/
	ls -l $(ECO1)/handoff/*

# the checks of release 1.0's views on those of release 1.1, whose engine views are release 1.0's
.PHONY: check-handoff-eco1 check-withdrawn-handoff-eco1
check-handoff-eco1: views-eco1 check-handoff-self-test
	$(CHECK_HANDOFF_SDC) --corners "$(HANDOFF_CHECK_CORNERS)" --blocks chcomp_engine --logs $(ECO1)/handoff_check/sdc $(ECO1)/handoff chcomp

check-withdrawn-handoff-eco1: views-eco1
	tclsh scripts/check_withdrawn.tcl $(ECO1_HANDOFF)/chcomp.v $(ECO1_HANDOFF)/chcomp.lef

# release 1.2: scan ECO on the routed top of release 1.1 (flow/chcomp/eco_scan.tcl)
# The ECO starts from release 1.1's routed database before fill, rebuilds the
# registers that are not scan flops as scan flops on the clk chain, and then
# runs the ECO repair stage, fill, GDS and views on the result.
ECO2_LAYOUT := $(ECO2)/layout
ECO2_VIEWS := $(ECO2)/views
ECO2_HANDOFF := $(ECO2)/handoff/chcomp
ECO2_ENV = PLATFORM_DIR=$(KIT_PLATFORM_DIR) BUILD_DIR=$(ECO2_LAYOUT) LAYOUT_THREADS=$(ROUTE_THREADS) $(TOP_ROUTED_VIEWS)

# $(call eco2_step,STAGE,FROM,INPUTS,ENVIRONMENT,SCRIPT,OUTPUTS)
define eco2_step
$(eval $(call content_stamp,$(ECO2_LAYOUT)/$(1)/inputs.sha,$(2) $(3) $(LAYOUT_COMMON) flow/common/corners.tcl flow/chcomp/settings.tcl flow/chcomp/closing_settings.tcl flow/chcomp/open_stage.tcl $(5),$(4) $(LAYOUT_VERSION)))

$(ECO2_LAYOUT)/$(1)/chcomp.odb $(6) &: $(ECO2_LAYOUT)/$(1)/inputs.sha
	@mkdir -p $(ECO2_LAYOUT)/$(1)
	cp $(2) $(ECO2_LAYOUT)/$(1)/input.odb
	$(ECO2_ENV) $(4) $(LAYOUT) -exit $(5) > $(ECO2_LAYOUT)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(ECO2_LAYOUT)/$(1)/$(1).log; exit 1; }
	grep -E '^($(1)|timing|route|antenna|fill):' $(ECO2_LAYOUT)/$(1)/$(1).log
endef

$(eval $(call eco2_step,start,$(ECO1_LAYOUT)/eco/chcomp.odb,,,flow/chcomp/eco_start.tcl,$(ECO2_LAYOUT)/start/chcomp.v $(ECO2_LAYOUT)/start/chcomp.def))
$(eval $(call eco2_step,scan,$(ECO2_LAYOUT)/start/chcomp.odb,$(TOP_SDC) $(ROUTED_VIEWS) flow/chcomp/eco_scan_settings.tcl,SDC=$(TOP_SDC),flow/chcomp/eco_scan.tcl,$(ECO2_LAYOUT)/scan/changes.rpt $(ECO2_LAYOUT)/scan/chain.rpt $(ECO2_LAYOUT)/scan/chcomp.v))
$(eval $(call eco2_step,eco,$(ECO2_LAYOUT)/scan/chcomp.odb,$(TOP_MODE_SDCS) $(ROUTED_VIEWS) flow/common/eco.tcl,$(call ECO_ENV,$(TOP_MODE_SDCS)),flow/chcomp/eco.tcl,$(ECO2_LAYOUT)/eco/changes.rpt))
$(eval $(call eco2_step,final,$(ECO2_LAYOUT)/eco/chcomp.odb,$(TOP_SDC) $(ROUTED_VIEWS) flow/common/final.tcl,SDC=$(TOP_SDC),flow/chcomp/final.tcl,$(ECO2_LAYOUT)/final/chcomp.def $(ECO2_LAYOUT)/final/chcomp.v))

$(ECO2_LAYOUT)/gds/chcomp.gds: $(ECO2_LAYOUT)/final/chcomp.def $(ENGINE_STAGES)/gds/chcomp_engine.gds flow/common/stream.py
	$(call top_gds,$<)

$(ECO2_VIEWS)/chcomp.lef: $(ECO2_LAYOUT)/final/chcomp.odb flow/chcomp/views.tcl flow/common/abstract.tcl
	@mkdir -p $(@D)
	$(ECO2_ENV) VIEWS_DIR=$(ECO2_VIEWS) $(LAYOUT) -exit flow/chcomp/views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -20 $(@D)/views.log; exit 1; }
	grep -E '^(views|abstract):' $(@D)/views.log

$(ECO2_HANDOFF)/chcomp.%.lib: $(ECO2_LAYOUT)/final/chcomp.odb $(TOP_VIEW_SDC) flow/common/handoff.tcl $(ENGINE_VIEWS)/chcomp_engine_routed.%.lib
	@mkdir -p $(@D)
	$(ECO2_ENV) LEVEL=chcomp CORNER=$* HANDOFF_DIR=$(@D) VIEW_SDC=$(TOP_VIEW_SDC) TIMING_MODEL=1 \
	  BLOCK_LIB=$(ENGINE_VIEWS)/chcomp_engine_routed.$*.lib \
	  $(LAYOUT) -exit flow/common/handoff.tcl > $(@D)/handoff_$*.log 2>&1 || { tail -20 $(@D)/handoff_$*.log; exit 1; }

$(ECO2_HANDOFF)/chcomp.%.sdc: $(ECO2_LAYOUT)/final/chcomp.odb constraints/chcomp.%.sdc flow/common/handoff.tcl $(HANDOFF_ENGINE_LIB)
	@mkdir -p $(@D)
	$(ECO2_ENV) LEVEL=chcomp CORNER=slow MODE=$* MODE_SDC=constraints/chcomp.$*.sdc HANDOFF_DIR=$(@D) BLOCK_LIB=$(HANDOFF_ENGINE_LIB) \
	  $(LAYOUT) -exit flow/common/handoff.tcl > $(@D)/handoff_$*.log 2>&1 || { tail -20 $(@D)/handoff_$*.log; exit 1; }

.PHONY: eco2 views-eco2
eco2: $(ECO2_LAYOUT)/gds/chcomp.gds
views-eco2: eco2 views-eco1 $(ECO2_VIEWS)/chcomp.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF)/chcomp.$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(ECO2_HANDOFF)/chcomp.$(mode).sdc)
	cp $(ECO2_LAYOUT)/gds/chcomp.gds $(ECO2_VIEWS)/chcomp.lef $(ECO2_HANDOFF)/
	rm -rf $(ECO2)/handoff/chcomp_engine
	cp -r $(HANDOFF)/chcomp_engine $(ECO2)/handoff/
	ls -l $(ECO2)/handoff/*

# the checks of release 1.0's views on those of release 1.2
.PHONY: check-handoff-eco2 check-withdrawn-handoff-eco2
check-handoff-eco2: views-eco2 check-handoff-self-test
	$(CHECK_HANDOFF_SDC) --corners "$(HANDOFF_CHECK_CORNERS)" --blocks chcomp_engine --logs $(ECO2)/handoff_check/sdc $(ECO2)/handoff chcomp

check-withdrawn-handoff-eco2: views-eco2
	tclsh scripts/check_withdrawn.tcl $(ECO2_HANDOFF)/chcomp.v $(ECO2_HANDOFF)/chcomp.lef


# release 1.3: functional ECO on the routed top of release 1.2 (flow/chcomp/eco_edit.tcl)
# The ECO starts from release 1.2's routed database before fill, draws the
# edits from its own patched copy's synthesis (scripts/eco_patch.py),
# applies and routes them with the settings in eco_status_settings.tcl, and
# then runs the ECO repair stage, fill, GDS and views on the result.
ECO3_LAYOUT := $(ECO3)/layout
ECO3_VIEWS := $(ECO3)/views
ECO3_HANDOFF := $(ECO3)/handoff/chcomp
ECO3_ENV = PLATFORM_DIR=$(KIT_PLATFORM_DIR) BUILD_DIR=$(ECO3_LAYOUT) LAYOUT_THREADS=$(ROUTE_THREADS) $(TOP_ROUTED_VIEWS)
ECO3_EXACT := 'u_apb_regs.*' 'u_status_bridge.*'
ECO3_PATCH := python3 scripts/eco_patch.py --new $(ECO3)/synth/chcomp.v --liberty $(ECO1_PATCH_LIBERTY) \
  --prefix eco3_ --inserted 'scan_out*' --exact $(ECO3_EXACT)

# $(call eco3_step,STAGE,FROM,INPUTS,ENVIRONMENT,SCRIPT,OUTPUTS)
define eco3_step
$(eval $(call content_stamp,$(ECO3_LAYOUT)/$(1)/inputs.sha,$(2) $(3) $(LAYOUT_COMMON) flow/common/corners.tcl flow/chcomp/settings.tcl flow/chcomp/closing_settings.tcl flow/chcomp/open_stage.tcl $(5),$(4) $(LAYOUT_VERSION)))

$(ECO3_LAYOUT)/$(1)/chcomp.odb $(6) &: $(ECO3_LAYOUT)/$(1)/inputs.sha
	@mkdir -p $(ECO3_LAYOUT)/$(1)
	cp $(2) $(ECO3_LAYOUT)/$(1)/input.odb
	$(ECO3_ENV) $(4) $(LAYOUT) -exit $(5) > $(ECO3_LAYOUT)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(ECO3_LAYOUT)/$(1)/$(1).log; exit 1; }
	grep -E '^($(1)|change|timing|route|antenna|fill):' $(ECO3_LAYOUT)/$(1)/$(1).log
endef

$(eval $(call eco3_step,start,$(ECO2_LAYOUT)/eco/chcomp.odb,,,flow/chcomp/eco_start.tcl,$(ECO3_LAYOUT)/start/chcomp.v $(ECO3_LAYOUT)/start/chcomp.def))

$(ECO3_LAYOUT)/edits.tcl: $(ECO3_LAYOUT)/start/chcomp.v $(ECO3_LAYOUT)/start/chcomp.def $(ECO3)/synth/chcomp.v scripts/eco_patch.py
	$(ECO3_PATCH) --old $(ECO3_LAYOUT)/start/chcomp.v --def $(ECO3_LAYOUT)/start/chcomp.def --out $@ \
	  > $(ECO3_LAYOUT)/edits.log 2>&1 || { tail -20 $(ECO3_LAYOUT)/edits.log; exit 1; }
	cat $(ECO3_LAYOUT)/edits.log

$(eval $(call eco3_step,change,$(ECO3_LAYOUT)/start/chcomp.odb,$(ECO3_LAYOUT)/edits.tcl $(TOP_SDC) $(ROUTED_VIEWS) flow/chcomp/eco_status_settings.tcl,SDC=$(TOP_SDC) ECO_EDITS=$(ECO3_LAYOUT)/edits.tcl ECO_SETTINGS=flow/chcomp/eco_status_settings.tcl,flow/chcomp/eco_edit.tcl,$(ECO3_LAYOUT)/change/changes.rpt $(ECO3_LAYOUT)/change/chcomp.v))
$(eval $(call eco3_step,eco,$(ECO3_LAYOUT)/change/chcomp.odb,$(TOP_MODE_SDCS) $(ROUTED_VIEWS) flow/common/eco.tcl,$(call ECO_ENV,$(TOP_MODE_SDCS)),flow/chcomp/eco.tcl,$(ECO3_LAYOUT)/eco/changes.rpt))
$(eval $(call eco3_step,final,$(ECO3_LAYOUT)/eco/chcomp.odb,$(TOP_SDC) $(ROUTED_VIEWS) flow/common/final.tcl,SDC=$(TOP_SDC),flow/chcomp/final.tcl,$(ECO3_LAYOUT)/final/chcomp.def $(ECO3_LAYOUT)/final/chcomp.v))

$(ECO3_LAYOUT)/gds/chcomp.gds: $(ECO3_LAYOUT)/final/chcomp.def $(ENGINE_STAGES)/gds/chcomp_engine.gds flow/common/stream.py
	$(call top_gds,$<)

$(ECO3_VIEWS)/chcomp.lef: $(ECO3_LAYOUT)/final/chcomp.odb flow/chcomp/views.tcl flow/common/abstract.tcl
	@mkdir -p $(@D)
	$(ECO3_ENV) VIEWS_DIR=$(ECO3_VIEWS) $(LAYOUT) -exit flow/chcomp/views.tcl > $(@D)/views.log 2>&1 \
	  || { tail -20 $(@D)/views.log; exit 1; }
	grep -E '^(views|abstract):' $(@D)/views.log

$(ECO3_HANDOFF)/chcomp.%.lib: $(ECO3_LAYOUT)/final/chcomp.odb $(TOP_VIEW_SDC) flow/common/handoff.tcl $(ENGINE_VIEWS)/chcomp_engine_routed.%.lib
	@mkdir -p $(@D)
	$(ECO3_ENV) LEVEL=chcomp CORNER=$* HANDOFF_DIR=$(@D) VIEW_SDC=$(TOP_VIEW_SDC) TIMING_MODEL=1 \
	  BLOCK_LIB=$(ENGINE_VIEWS)/chcomp_engine_routed.$*.lib \
	  $(LAYOUT) -exit flow/common/handoff.tcl > $(@D)/handoff_$*.log 2>&1 || { tail -20 $(@D)/handoff_$*.log; exit 1; }

$(ECO3_HANDOFF)/chcomp.%.sdc: $(ECO3_LAYOUT)/final/chcomp.odb constraints/chcomp.%.sdc flow/common/handoff.tcl $(HANDOFF_ENGINE_LIB)
	@mkdir -p $(@D)
	$(ECO3_ENV) LEVEL=chcomp CORNER=slow MODE=$* MODE_SDC=constraints/chcomp.$*.sdc HANDOFF_DIR=$(@D) BLOCK_LIB=$(HANDOFF_ENGINE_LIB) \
	  $(LAYOUT) -exit flow/common/handoff.tcl > $(@D)/handoff_$*.log 2>&1 || { tail -20 $(@D)/handoff_$*.log; exit 1; }

# The edited netlist must hold the new synthesis's logic at every point; the
# start netlist, which does not, is the check's failing case.
.PHONY: check-eco3 check-eco3-self-test
check-eco3: check-eco3-self-test $(ECO3_LAYOUT)/change/chcomp.v
	$(ECO3_PATCH) --verify --old $(ECO3_LAYOUT)/change/chcomp.v

check-eco3-self-test: $(ECO3_LAYOUT)/start/chcomp.v $(ECO3)/synth/chcomp.v
	! $(ECO3_PATCH) --verify --old $(ECO3_LAYOUT)/start/chcomp.v > $(ECO3_LAYOUT)/verify_start.log
	grep -E '^eco-patch: [0-9]+ points, [1-9][0-9]* differ' $(ECO3_LAYOUT)/verify_start.log

.PHONY: eco3 views-eco3
eco3: $(ECO3_LAYOUT)/gds/chcomp.gds
views-eco3: eco3 views-eco2 $(ECO3_VIEWS)/chcomp.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO3_HANDOFF)/chcomp.$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(ECO3_HANDOFF)/chcomp.$(mode).sdc)
	cp $(ECO3_LAYOUT)/gds/chcomp.gds $(ECO3_VIEWS)/chcomp.lef $(ECO3_HANDOFF)/
	rm -rf $(ECO3)/handoff/chcomp_engine
	cp -r $(HANDOFF)/chcomp_engine $(ECO3)/handoff/
	ls -l $(ECO3)/handoff/*

# the checks of release 1.0's views on those of release 1.3
.PHONY: check-handoff-eco3 check-withdrawn-handoff-eco3
check-handoff-eco3: views-eco3 check-handoff-self-test
	$(CHECK_HANDOFF_SDC) --corners "$(HANDOFF_CHECK_CORNERS)" --blocks chcomp_engine --logs $(ECO3)/handoff_check/sdc $(ECO3)/handoff chcomp

check-withdrawn-handoff-eco3: views-eco3
	tclsh scripts/check_withdrawn.tcl $(ECO3_HANDOFF)/chcomp.v $(ECO3_HANDOFF)/chcomp.lef
