# Synthesis by gatesyn, one run per level (tools/synth.tcl)

SYNTH := gatesyn

# effort (low, medium, high, max) and a synthesis-only derate on paths between registers (0.05 is 5%)
SYNTH_EFFORT ?= medium
SYNTH_DERATE ?= 0
SYNTH_SETTINGS = effort $(SYNTH_EFFORT) derate $(SYNTH_DERATE)

# Liberty and abstract of the placed engine, for the top. They are
# prerequisites of the top's synthesis, so a clean build places the engine
# first; the cell counts of the top need the engine's view.
ENGINE_VIEW ?= $(BUILD)/chcomp_engine/views/chcomp_engine.slow.lib
ENGINE_VIEW_LEF ?= $(BUILD)/chcomp_engine/views/chcomp_engine.lef
ENGINE_VIEW_FOUND := $(ENGINE_VIEW)
ENGINE_VIEW_LEF_FOUND := $(ENGINE_VIEW_LEF)

# $(call synth_level,TOP,OUT,FILES,SDC,WORDS,VIEWS)
# WORDS go to tools/synth.tcl as name value pairs and are part of the stamp, as are the VIEWS files.
define synth_level
$(eval $(call content_stamp,$(2)/inputs.sha,$(3) $(4) tools/synth.tcl $(KIT)/kit.mk $(6),$(1) $(5) $(shell $(SYNTH) --version)))

$(2)/$(1).v: $(2)/inputs.sha
	@mkdir -p $(2)
	printf '%s\n' $(abspath $(3)) > $(2)/files.f
	$(SYNTH) tools/synth.tcl top $(1) files $(2)/files.f sdc $(4) kit $(KIT)/kit.tcl out $(2) threads $(THREADS) $(5) > $(2)/synth.log 2>&1 \
	  || { tail -40 $(2)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)' $(2)/synth.log | sort | uniq -c | sort -rn | head -20 || true
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(2)/synth.log
	tclsh scripts/cell_share.tcl $$@ | tee $(2)/cells.txt
endef

$(eval $(call synth_level,chcomp_engine,$(BUILD)/chcomp_engine/synth,$(ENGINE_FILES),constraints/chcomp_engine.func.sdc,$(SYNTH_SETTINGS)))
$(eval $(call synth_level,chcomp,$(BUILD)/chcomp/synth,$(TOP_FILES),constraints/chcomp.func.sdc,$(SYNTH_SETTINGS) blackbox chcomp_engine $(if $(ENGINE_VIEW_FOUND),view $(ENGINE_VIEW_FOUND)) $(if $(ENGINE_VIEW_LEF_FOUND),view_lef $(ENGINE_VIEW_LEF_FOUND)),$(ENGINE_VIEW_FOUND) $(ENGINE_VIEW_LEF_FOUND)))

# lane comparison: the engine from a scratch copy of the package with LANES changed
define synth_lanes
$(BUILD)/chcomp_engine/synth_lanes$(1)/rtl/chcomp_pkg.sv: rtl/chcomp_pkg.sv
	@mkdir -p $$(@D)
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$(1);/' $$< > $$@
	grep -q 'localparam int LANES = $(1);' $$@

$(call synth_level,chcomp_engine,$(BUILD)/chcomp_engine/synth_lanes$(1),$(BUILD)/chcomp_engine/synth_lanes$(1)/rtl/chcomp_pkg.sv $(filter-out rtl/chcomp_pkg.sv,$(ENGINE_FILES)),constraints/chcomp_engine.func.sdc,$(SYNTH_SETTINGS))
endef
$(foreach lanes,1 2,$(eval $(call synth_lanes,$(lanes))))

# release 1.1: the top from the patched copy (Makefile, ECO1)
# Only the cones that the patch changes are taken into the routed top, and
# gatesyn's own estimate leaves the new 32-bit counters 25 gates deep, so
# the ECO's synthesis carries a derate that keeps their carry logic shallow.
ECO1_SYNTH_DERATE ?= 0.15
$(eval $(call synth_level,chcomp,$(ECO1)/synth,$(ECO1_FILES),constraints/chcomp.func.sdc,effort $(SYNTH_EFFORT) derate $(ECO1_SYNTH_DERATE) blackbox chcomp_engine $(if $(ENGINE_VIEW_FOUND),view $(ENGINE_VIEW_FOUND)) $(if $(ENGINE_VIEW_LEF_FOUND),view_lef $(ENGINE_VIEW_LEF_FOUND)),$(ENGINE_VIEW_FOUND) $(ENGINE_VIEW_LEF_FOUND)))

.PHONY: synth-eco1
synth-eco1: $(ECO1)/synth/chcomp.v

# release 1.3: the top from its own patched copy (Makefile, ECO3), with
# release 1.1's derate, since the copy holds release 1.1's counters too
$(eval $(call synth_level,chcomp,$(ECO3)/synth,$(ECO3_FILES),constraints/chcomp.func.sdc,effort $(SYNTH_EFFORT) derate $(ECO1_SYNTH_DERATE) blackbox chcomp_engine $(if $(ENGINE_VIEW_FOUND),view $(ENGINE_VIEW_FOUND)) $(if $(ENGINE_VIEW_LEF_FOUND),view_lef $(ENGINE_VIEW_LEF_FOUND)),$(ENGINE_VIEW_FOUND) $(ENGINE_VIEW_LEF_FOUND)))

.PHONY: synth-eco3
synth-eco3: $(ECO3)/synth/chcomp.v
