# Hand-off constraints by the layout tool, and the checks on the hand-off views
# This file is read before layout.mk, so it names its paths from $(BUILD) alone.

HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(BUILD)/handoff/$(level)/$(level).$(mode).sdc))
HANDOFF_ENGINE_LIB := $(BUILD)/chcomp_engine/views/chcomp_engine_routed.slow.lib

# mode constraints, resolved on the final database at the slow corner
# Each mode gets a session of its own, because a session keeps every SDC it has read.
# $(call handoff_sdc,LEVEL,MODE,INPUTS,ENVIRONMENT)
define handoff_sdc
$(BUILD)/handoff/$(1)/$(1).$(2).sdc: $(BUILD)/$(1)/final/$(1).odb constraints/$(1).$(2).sdc flow/common/handoff.tcl flow/common/corners.tcl $(3)
	@mkdir -p $$(@D)
	$$(call layout_env,$(1)) LEVEL=$(1) CORNER=slow MODE=$(2) MODE_SDC=constraints/$(1).$(2).sdc HANDOFF_DIR=$$(@D) $(4) \
	  $$(LAYOUT) -exit flow/common/handoff.tcl > $$(@D)/handoff_$(2).log 2>&1 || { tail -20 $$(@D)/handoff_$(2).log; exit 1; }
	grep '^handoff:' $$(@D)/handoff_$(2).log
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,chcomp_engine,$(mode),,)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,chcomp,$(mode),$(HANDOFF_ENGINE_LIB),BLOCK_LIB=$(HANDOFF_ENGINE_LIB))))

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDCS)
views: handoff-sdc

# read-back of the hand-off SDCs
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_CHECK_CORNERS ?= slow typical fast
HANDOFF_CHECK_THREADS ?= 1
CHECK_HANDOFF_SDC = PLATFORM_DIR=$(KIT_PLATFORM_DIR) tclsh scripts/check_handoff_sdc.tcl --threads $(HANDOFF_CHECK_THREADS)
handoff_files = $(foreach level,$(2),$(addprefix $(BUILD)/handoff/$(level)/$(level),$(1)))
HANDOFF_READ_BACK := .v .spef $(HANDOFF_MODES:%=.%.sdc) $(HANDOFF_CHECK_CORNERS:%=.%.lib)

.PHONY: check-handoff check-handoff-self-test check-withdrawn-handoff
check-handoff: check-handoff-self-test $(call handoff_files,$(HANDOFF_READ_BACK),$(LEVELS))
	$(CHECK_HANDOFF_SDC) --corners "$(HANDOFF_CHECK_CORNERS)" --logs $(HANDOFF_CHECK)/sdc $(BUILD)/handoff chcomp_engine
	$(CHECK_HANDOFF_SDC) --corners "$(HANDOFF_CHECK_CORNERS)" --blocks chcomp_engine --logs $(HANDOFF_CHECK)/sdc $(BUILD)/handoff chcomp

check-handoff-self-test: $(call handoff_files,.v .spef .func.sdc,chcomp_engine)
	$(CHECK_HANDOFF_SDC) --self-test --logs $(HANDOFF_CHECK)/sdc $(BUILD)/handoff chcomp_engine

# withdrawn SRAM shape in the hand-off netlists and LEFs
# The bad copy is the engine's netlist with its SRAM shape renamed to the withdrawn one.
WITHDRAWN_COPY := $(HANDOFF_CHECK)/withdrawn/chcomp_engine.v
check-withdrawn-handoff: $(call handoff_files,.v .lef,$(LEVELS))
	tclsh scripts/check_withdrawn.tcl $^
	@mkdir -p $(dir $(WITHDRAWN_COPY))
	sed 's/\<fakeram_256x64\>/fakeram_256x128/' $(BUILD)/handoff/chcomp_engine/chcomp_engine.v > $(WITHDRAWN_COPY)
	! tclsh scripts/check_withdrawn.tcl $(WITHDRAWN_COPY) > $(WITHDRAWN_COPY:.v=.log)
	grep '^FAIL .* references fakeram_256x128' $(WITHDRAWN_COPY:.v=.log)
	rm $(WITHDRAWN_COPY)
