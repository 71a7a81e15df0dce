# Gundi-CSI channel compressor, implementation build
# Tool rules are in tools/*.mk. A stage runs again when the content of its inputs changes, not their dates.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
KIT := $(BUILD)/kit
THREADS ?= 2
LEVELS := chcomp_engine chcomp

.PHONY: all ci kit synth synth-lanes check-withdrawn equivalence equivalence-placed clean-synth FORCE
all: synth check-withdrawn

FORCE:

# content stamps
# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the files or the words change,
# so make sees a new date on it only then.
define content_stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum -- $(2) </dev/null; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# RTL file lists
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_FILES := $(call design_files,design.json)
ifneq ($(wildcard designs/chcomp_engine.json),)
ENGINE_FILES := $(call design_files,designs/chcomp_engine.json)
else
ENGINE_FILES := rtl/chcomp_pkg.sv $(filter-out rtl/chcomp_pkg.sv rtl/chcomp.sv,$(sort $(wildcard rtl/*.sv)))
endif

# trimmed kit
# The platform's file names and sizes stand in for its content, so a new kit release rebuilds the copy.
PLATFORM_LISTING := $(shell find $(FLOW_HOME)/platforms/asap7 -printf '%s %P\n' | sort | sha256sum)
$(eval $(call content_stamp,$(KIT)/inputs.sha,scripts/trim_kit.tcl,$(FLOW_HOME) $(PLATFORM_LISTING)))
$(KIT)/kit.mk: $(KIT)/inputs.sha
	tclsh scripts/trim_kit.tcl --out $(KIT)

kit: $(KIT)/kit.mk
include $(KIT)/kit.mk

# results of each stage, made by the rules in tools/
SYNTH_NETLISTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)
LANES_NETLISTS := $(foreach lanes,1 2,$(BUILD)/chcomp_engine/synth_lanes$(lanes)/chcomp_engine.v)
EQUIVALENCE_RESULTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/equivalence/passed)
PLACED_EQUIVALENCE_RESULTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/equivalence_placed/passed)

include $(sort $(wildcard tools/*.mk))

synth: $(SYNTH_NETLISTS)

synth-lanes: $(LANES_NETLISTS)

equivalence: $(EQUIVALENCE_RESULTS)

equivalence-placed: $(PLACED_EQUIVALENCE_RESULTS)

check-withdrawn: $(SYNTH_NETLISTS)
	tclsh scripts/check_withdrawn.tcl --self-test
	tclsh scripts/check_withdrawn.tcl $(BUILD)

clean-synth:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth) $(BUILD)/chcomp_engine/synth_lanes*

# continuous integration
# The engine is placed in a make of its own first, so that the top is synthesized against its view.
CI_CHECKS ?= lock,design,bench,mutants
CI_ENGINE_CHECKS ?= lock,design,bench,mutants
ci:
	@mkdir -p $(BUILD)
	python3 model/chcomp_model.py --self-test
	python3 model/float_check.py
	! python3 model/float_check.py --negative > $(BUILD)/float_check_negative.log 2>&1
	grep -q 'FAIL  taps 2 to 8 at rounding level' $(BUILD)/float_check_negative.log
	python3 model/gen_cases.py --check
	python3 model/check_cases.py
	tclsh scripts/check_withdrawn.tcl --self-test
	tclsh scripts/cell_share.tcl --self-test
	signoff run signoff/chcomp.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-chcomp
	signoff run signoff/chcomp_engine.toml --only $(CI_ENGINE_CHECKS) --out $(BUILD)/signoff/ci-chcomp_engine
	$(MAKE) place-engine
	$(MAKE) synth place equivalence equivalence-placed check-withdrawn check-floorplan checks
	signoff run signoff/chcomp_engine.toml --early $(BUILD)/chcomp_engine/place/chcomp_engine.def --out $(BUILD)/signoff/ci-chcomp_engine.early
	$(MAKE) views-engine-placed
	signoff run signoff/chcomp.toml --early $(BUILD)/chcomp/place/chcomp.def --out $(BUILD)/signoff/ci-chcomp.early \
	  -D engine_lef=$(BUILD)/chcomp_engine/views/chcomp_engine.lef -D engine_lib=$(BUILD)/chcomp_engine/views/chcomp_engine_placed
