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

# release 1.1: stall counters and a revision field, as an ECO on the routed top of release 1.0
# The patches in eco/stall_counters apply to a copy of the RTL and bench under
# build/, whose design file names the copy. Release 1.0 builds from the
# sources as they stand.
ECO1 := $(BUILD)/eco/stall_counters
ECO1_PATCHES := eco/stall_counters/rtl.patch eco/stall_counters/tb.patch
ECO1_SOURCES := design.json $(sort $(wildcard rtl/*.sv rtl/*.py tb/*.sv tb/*/*.sv tb/*/*.f tb/*/*.sby))
$(eval $(call content_stamp,$(ECO1)/inputs.sha,$(ECO1_PATCHES) $(ECO1_SOURCES),))

$(ECO1)/files.mk: $(ECO1)/inputs.sha
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/design.json
	cp -r rtl tb design.json $(ECO1)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(ECO1)/rtl/|' -e 's|"tb/|"$(ECO1)/tb/|' $(ECO1)/design.json
	echo 'ECO1_FILES := $$(call design_files,$(ECO1)/design.json)' > $@

include $(ECO1)/files.mk

# release 1.2: scan ECO on the routed top of release 1.1, which puts the
# registers that 1.1 added on the clk chain. Its RTL and bench are release
# 1.1's patched copy.
ECO2 := $(BUILD)/eco/scan_chains

# release 1.3: the status word held through a core reset, as an ECO on the
# routed top of release 1.2. Its patches in eco/status_hold apply after
# those of release 1.1, to a copy of its own.
ECO3 := $(BUILD)/eco/status_hold
ECO3_PATCHES := eco/status_hold/rtl.patch eco/status_hold/tb.patch
$(eval $(call content_stamp,$(ECO3)/inputs.sha,$(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO1_SOURCES),))

$(ECO3)/files.mk: $(ECO3)/inputs.sha
	rm -rf $(ECO3)/rtl $(ECO3)/tb $(ECO3)/design.json
	cp -r rtl tb design.json $(ECO3)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do patch -p1 -s -d $(ECO3) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(ECO3)/rtl/|' -e 's|"tb/|"$(ECO3)/tb/|' $(ECO3)/design.json
	echo 'ECO3_FILES := $$(call design_files,$(ECO3)/design.json)' > $@

include $(ECO3)/files.mk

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

# bump feed points
# The committed list must match the power grid that the flow builds.
.PHONY: check-bumps
check-bumps: $(BUILD)/chcomp/pdn/chcomp.odb
	python3 signoff/bumps.py --def $(BUILD)/chcomp/pdn/chcomp.def --out $(BUILD)/chcomp/pdn/chcomp.bumps.toml
	diff -u signoff/chcomp.bumps.toml $(BUILD)/chcomp/pdn/chcomp.bumps.toml

# sign-off of both levels from a clean checkout, then the project's own checks
# The engine runs first, since the top's levels check reads its run. Every
# step runs, and the target fails at the end if any of them failed. The runs
# apply the release bars (nothing may be open) and compare their figures
# with runs/signoff.csv, which a working run writes first:
# make signoff SIGNOFF_FLAGS=--record.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?= --release
SIGNOFF_SCRIPTS ?= check-withdrawn check-floorplan check-floorplan-lef check-bumps sram-vias checks flat-timing keepout-power check-handoff check-withdrawn-handoff clock-latency sram-paths cells-by-unit
.PHONY: signoff signoff-sram-drop
signoff:
	$(MAKE) synth views
	status=0; \
	signoff run signoff/chcomp_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/chcomp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) signoff-sram-drop || status=1; \
	$(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1; \
	for level in $(LEVELS); do tclsh scripts/cell_share.tcl $(BUILD)/signoff/$$level/layout/final.v || status=1; done; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-eco2 || status=1; \
	$(MAKE) signoff-eco3 || status=1; \
	exit $$status

# release 1.1: the ECO on the routed top, its sign-off with the same bars,
# and the project's own checks on it. The engine's sign-off run of release
# 1.0 must be there first, because the levels check and flat timing read it.
ECO1_SCRIPTS ?= check-eco1 check-eco1-frozen flat-timing-eco1 check-handoff-eco1 check-withdrawn-handoff-eco1 formal-stall-wrap checks-eco1
.PHONY: signoff-eco1
signoff-eco1:
	$(MAKE) views-eco1
	status=0; \
	signoff run signoff/chcomp_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(ECO1_SCRIPTS) || status=1; \
	tclsh scripts/cell_share.tcl $(BUILD)/signoff/chcomp-eco1/layout/final.v || status=1; \
	exit $$status

# release 1.1 alone from a clean checkout: both levels built to views, the
# engine's sign-off of release 1.0 (the engine is unchanged in 1.1, and the
# levels check and flat timing read its run), then signoff-eco1.
.PHONY: signoff-1.1
signoff-1.1:
	$(MAKE) synth views
	status=0; \
	signoff run signoff/chcomp_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	exit $$status

# release 1.2: the scan ECO on the routed top of release 1.1, its sign-off
# with the same bars, and the project's own checks on it. The scan check
# runs on release 1.0's levels, fails on release 1.1's top as its self-test,
# and runs on release 1.2's top.
ECO2_SCRIPTS ?= equivalence-eco1 check-eco2-frozen check-scan check-scan-eco2 flat-timing-eco2 check-handoff-eco2 check-withdrawn-handoff-eco2 checks-eco2
.PHONY: signoff-eco2
signoff-eco2:
	$(MAKE) views-eco2
	status=0; \
	signoff run signoff/chcomp_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(ECO2_SCRIPTS) || status=1; \
	tclsh scripts/cell_share.tcl $(BUILD)/signoff/chcomp-eco2/layout/final.v || status=1; \
	exit $$status

# release 1.2 alone from a clean checkout: both levels and release 1.1's ECO
# built to views, the engine's sign-off of release 1.0, then signoff-eco2
.PHONY: signoff-1.2
signoff-1.2:
	$(MAKE) synth views
	status=0; \
	signoff run signoff/chcomp_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) signoff-eco2 || status=1; \
	exit $$status

# The committed [frozen] table of the scan ECO lists the registers that it moved.
ECO2_FROZEN_REASON := the scan ECO rebuilds each register that was not a scan flop as its scan twin, which is wider, so legalization moves it to the nearest free sites

.PHONY: check-eco2-frozen
check-eco2-frozen: $(ECO2)/layout/scan/changes.rpt $(ECO2)/layout/eco/changes.rpt
	python3 signoff/eco_frozen.py --start $(ECO2)/layout/start/chcomp.def --report $^ --moved \
	  --target check-eco2-frozen --reason "$(ECO2_FROZEN_REASON)" --out $(ECO2)/layout/chcomp_eco2.frozen.toml
	diff -u signoff/chcomp_eco2.frozen.toml $(ECO2)/layout/chcomp_eco2.frozen.toml

# release 1.3: the ECO on the routed top of release 1.2, its sign-off with
# the same bars, and the project's own checks on it
ECO3_SCRIPTS ?= equivalence-eco3 status-hold-before status-hold-check check-eco3 check-eco3-frozen check-scan-eco3 flat-timing-eco3 check-handoff-eco3 check-withdrawn-handoff-eco3 checks-eco3
.PHONY: signoff-eco3
signoff-eco3:
	$(MAKE) views-eco3
	status=0; \
	signoff run signoff/chcomp_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(ECO3_SCRIPTS) || status=1; \
	tclsh scripts/cell_share.tcl $(BUILD)/signoff/chcomp-eco3/layout/final.v || status=1; \
	exit $$status

# release 1.3 alone from a clean checkout: both levels and the ECOs of
# releases 1.1 and 1.2 built to views, the engine's sign-off of release 1.0,
# then signoff-eco3
.PHONY: signoff-1.3
signoff-1.3:
	$(MAKE) synth views
	status=0; \
	signoff run signoff/chcomp_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) signoff-eco3 || status=1; \
	exit $$status

# The committed [frozen] table of the status ECO lists the cells that it removed.
ECO3_FROZEN_REASON := the ECO removes the old logic of the changed registers' inputs, which no longer drives anything

.PHONY: check-eco3-frozen
check-eco3-frozen: $(ECO3)/layout/change/changes.rpt $(ECO3)/layout/eco/changes.rpt
	python3 signoff/eco_frozen.py --start $(ECO3)/layout/start/chcomp.def --report $^ \
	  --target check-eco3-frozen --reason "$(ECO3_FROZEN_REASON)" --out $(ECO3)/layout/chcomp_eco3.frozen.toml
	diff -u signoff/chcomp_eco3.frozen.toml $(ECO3)/layout/chcomp_eco3.frozen.toml

# first top drop run, with the SRAMs' estimated power alone in each engine
signoff-sram-drop:
	signoff run signoff/chcomp_sram_drop.toml -j $(SIGNOFF_JOBS) --only power,ir --out $(BUILD)/signoff/chcomp-sram-drop

# sensor keep-out against the smoothed power of the routed top and engines
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/chcomp
ENGINE_SIGNOFF_RUN ?= $(BUILD)/signoff/chcomp_engine
KEEPOUT_POWER := python3 scripts/keepout_power.py --top-def $(TOP_SIGNOFF_RUN)/layout/final.def \
  --engine-def $(ENGINE_SIGNOFF_RUN)/layout/final.def --top-power $(TOP_SIGNOFF_RUN)/power/instances.tsv \
  --engine-power $(ENGINE_SIGNOFF_RUN)/power/instances.tsv --lef $(KIT_PLATFORM_DIR)/lef \
  --macro-power signoff/chcomp_engine.limits.toml

# KEEPOUT_COMPARE_RUNS names other sign-off runs of the top, whose maps must
# stay within the hottest area's fraction of this one
KEEPOUT_COMPARE_RUNS ?=

.PHONY: keepout-power keepout-power-self-test
keepout-power: keepout-power-self-test
	$(KEEPOUT_POWER) $(addprefix --compare ,$(KEEPOUT_COMPARE_RUNS)) --out $(BUILD)/vscripts/keepout_power

keepout-power-self-test:
	$(KEEPOUT_POWER) --self-test --out $(BUILD)/vscripts/keepout_power_self_test

# the top's abstract against the sensor's hand-off, once the top is routed
.PHONY: check-floorplan-lef
check-floorplan-lef: $(TOP_VIEWS)/chcomp.lef
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py --build $(BUILD) --kit $(KIT_PLATFORM_DIR) --level chcomp --top-lef $<

# every register of the final netlists on a scan chain
# The netlists are read as they stand, so these targets never start a layout
# step. The self-test runs on release 1.1's top, whose 67 stall counter
# flops are on no chain.
CHECK_SCAN_ENGINE ?= $(BUILD)/chcomp_engine/final/chcomp_engine.v
CHECK_SCAN_TOP ?= $(BUILD)/chcomp/final/chcomp.v
CHECK_SCAN_BAD_TOP ?= $(ECO1)/layout/final/chcomp.v
CHECK_SCAN_OUT ?= $(BUILD)/vscripts/scan_check
CHECK_SCAN := python3 scripts/check_scan.py --kit $(KIT)/kit.mk

.PHONY: check-scan check-scan-self-test
check-scan: check-scan-self-test
	$(CHECK_SCAN) --level engine --netlist $(CHECK_SCAN_ENGINE) | tee $(CHECK_SCAN_OUT)/engine.log
	$(CHECK_SCAN) --level top --netlist $(CHECK_SCAN_TOP) --engine-netlist $(CHECK_SCAN_ENGINE) \
	  | tee $(CHECK_SCAN_OUT)/top.log

# release 1.2's top
.PHONY: check-scan-eco2
check-scan-eco2: check-scan-self-test $(ECO2)/layout/final/chcomp.v
	$(CHECK_SCAN) --level top --netlist $(ECO2)/layout/final/chcomp.v --engine-netlist $(CHECK_SCAN_ENGINE) \
	  | tee $(CHECK_SCAN_OUT)/top_eco2.log

# release 1.3's top
.PHONY: check-scan-eco3
check-scan-eco3: check-scan-self-test $(ECO3)/layout/final/chcomp.v
	$(CHECK_SCAN) --level top --netlist $(ECO3)/layout/final/chcomp.v --engine-netlist $(CHECK_SCAN_ENGINE) \
	  | tee $(CHECK_SCAN_OUT)/top_eco3.log

check-scan-self-test:
	@mkdir -p $(CHECK_SCAN_OUT)
	! $(CHECK_SCAN) --level top --netlist $(CHECK_SCAN_BAD_TOP) --engine-netlist $(CHECK_SCAN_ENGINE) \
	  2>&1 | tee $(CHECK_SCAN_OUT)/self_test.log
	grep -q '^check-scan: top: [0-9]* registers, [0-9]* on chains, 67 off chain, 34 chains' $(CHECK_SCAN_OUT)/self_test.log
	test "$$(grep -c '^check-scan: top: off chain: u_\(ingest\|report\)_stalls\.' $(CHECK_SCAN_OUT)/self_test.log)" = 67

# bounded check that every transform starts with its own layer's shift
.PHONY: formal-shift
formal-shift:
	cd tb/formal && sby -f -d $(abspath $(BUILD))/formal/shift_check shift_check.sby

# unbounded proof of release 1.1's stall counters (count, reset, wrap at
# 2^32), after its self-test on two broken counters
.PHONY: formal-stall-wrap
formal-stall-wrap: $(ECO1)/files.mk
	scripts/stall_wrap.sh --self-test $(ECO1)/rtl/stall_counter.sv $(BUILD)/formal/stall_wrap_self_test
	scripts/stall_wrap.sh $(ECO1)/rtl/stall_counter.sv $(BUILD)/formal/stall_wrap

# clock insertion delay and skew at the port registers of both levels
# The views are read as they stand, so this target never starts a layout step.
CLOCK_LATENCY_VIEWS ?= $(BUILD)/handoff
CLOCK_LATENCY_OUT ?= $(BUILD)/clock_latency
CLOCK_LATENCY := PLATFORM_DIR=$(KIT_PLATFORM_DIR) tclsh scripts/clock_latency.tcl --out $(CLOCK_LATENCY_OUT)

.PHONY: clock-latency clock-latency-self-test
clock-latency: clock-latency-self-test
	$(CLOCK_LATENCY) --threads $(THREADS) $(CLOCK_LATENCY_VIEWS)

clock-latency-self-test:
	$(CLOCK_LATENCY) --self-test $(CLOCK_LATENCY_VIEWS)

# worst setup and hold paths into and out of the engine's SRAMs
# The hand-off views are timed at SS and FF, and the sign-off run's own
# endpoint slacks are listed beside them.
SRAM_PATHS_VIEWS ?= $(BUILD)/handoff/chcomp_engine
SRAM_PATHS_OUT ?= $(BUILD)/sram_paths
SRAM_PATHS := PLATFORM_DIR=$(KIT_PLATFORM_DIR) tclsh scripts/sram_paths.tcl --out $(SRAM_PATHS_OUT)

.PHONY: sram-paths sram-paths-self-test
sram-paths: sram-paths-self-test
	$(SRAM_PATHS) --threads $(THREADS) --signoff $(ENGINE_SIGNOFF_RUN) $(SRAM_PATHS_VIEWS)

sram-paths-self-test:
	$(SRAM_PATHS) --self-test $(SRAM_PATHS_VIEWS)

# standard cells by unit after synthesis, and what layout adds in the final netlists
CELLS_BY_UNIT_NETLISTS ?= $(BUILD)
CELLS_BY_UNIT_OUT ?= $(BUILD)/cells_by_unit
CELLS_BY_UNIT := python3 scripts/cells_by_unit.py --liberty $(KIT_LIB_SS_LVT) $(KIT_LIB_SS_RVT) $(KIT_LIB_SS_SLVT) \
  --macro-liberty $(KIT_MACRO_LIB_fakeram_256x64) $(KIT_MACRO_LIB_fakeram7_256x32)

.PHONY: cells-by-unit
cells-by-unit:
	@mkdir -p $(CELLS_BY_UNIT_OUT)
	$(CELLS_BY_UNIT) --synth $(CELLS_BY_UNIT_NETLISTS)/chcomp_engine/synth/chcomp_engine.v \
	  --final $(CELLS_BY_UNIT_NETLISTS)/chcomp_engine/final/chcomp_engine.v \
	  --detail u_transform. 'u_transform.g_lane[*].u_lane.' u_pursuit. | tee $(CELLS_BY_UNIT_OUT)/chcomp_engine.txt
	$(CELLS_BY_UNIT) --block $(CELLS_BY_UNIT_NETLISTS)/chcomp_engine/synth/chcomp_engine.v \
	  --synth $(CELLS_BY_UNIT_NETLISTS)/chcomp/synth/chcomp.v \
	  --final $(CELLS_BY_UNIT_NETLISTS)/chcomp/final/chcomp.v | tee $(CELLS_BY_UNIT_OUT)/chcomp.txt

# continuous integration
# The engine is placed in a make of its own first, so that the top is synthesized against its view.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_ENGINE_CHECKS ?= lock,design,bench,coverage,mutants
# release 1.1: the patched copy's design and bench, which release 1.2
# shares, so 1.2's configuration is only read
CI_ECO1_CHECKS ?= lock,design,bench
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
	signoff run signoff/chcomp_eco1.toml --only $(CI_ECO1_CHECKS) --out $(BUILD)/signoff/ci-chcomp-eco1
	signoff validate signoff/chcomp_eco2.toml
	signoff run signoff/chcomp_eco3.toml --only $(CI_ECO1_CHECKS) --out $(BUILD)/signoff/ci-chcomp-eco3
	$(MAKE) status-hold-before status-hold-check
	$(MAKE) formal-stall-wrap
	$(MAKE) place-engine
	$(MAKE) synth place equivalence equivalence-placed check-withdrawn check-floorplan checks
	signoff run signoff/chcomp_engine.toml --early $(BUILD)/chcomp_engine/place/chcomp_engine.def --out $(BUILD)/signoff/ci-chcomp_engine.early
	$(MAKE) views-engine-placed
	signoff run signoff/chcomp.toml --early $(BUILD)/chcomp/place/chcomp.def --out $(BUILD)/signoff/ci-chcomp.early \
	  -D engine_lef=$(BUILD)/chcomp_engine/views/chcomp_engine.lef -D engine_lib=$(BUILD)/chcomp_engine/views/chcomp_engine_placed

# pictures of the ECOs
# The area that the ECO changed: added cells in one colour, cells rebuilt
# with another master in a second, fill and wires left out
ECO_PICTURE_LEFS = $(addprefix $(KIT_PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef) $(ENGINE_VIEWS)/chcomp_engine.lef
ECO_PICTURE_AREA := 100 130 340 240

doc/images/eco1_area.png: $(ECO1_LAYOUT)/final/chcomp.def $(ECO1_LAYOUT)/change/changes.rpt $(ECO1_LAYOUT)/eco/changes.rpt scripts/eco_picture.py scripts/shrink_png.py
	mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) scripts/eco_picture.py --def $< --lef $(ECO_PICTURE_LEFS) --changes $(wordlist 2,3,$^) \
	  --area $(ECO_PICTURE_AREA) --width 1600 --out $(BUILD)/pictures/eco1_area.png
	python3 scripts/shrink_png.py $(BUILD)/pictures/eco1_area.png $@ 2

layout-pictures: doc/images/eco1_area.png

# the area that the scan ECO changed, drawn as that of release 1.1
doc/images/eco2_area.png: $(ECO2_LAYOUT)/final/chcomp.def $(ECO2_LAYOUT)/scan/changes.rpt $(ECO2_LAYOUT)/eco/changes.rpt scripts/eco_picture.py scripts/shrink_png.py
	mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) scripts/eco_picture.py --def $< --lef $(ECO_PICTURE_LEFS) --changes $(wordlist 2,3,$^) \
	  --area $(ECO_PICTURE_AREA) --width 1600 --out $(BUILD)/pictures/eco2_area.png
	python3 scripts/shrink_png.py $(BUILD)/pictures/eco2_area.png $@ 2

layout-pictures: doc/images/eco2_area.png

# the area that the status ECO changed, around the status bridge
ECO3_PICTURE_AREA := 240 140 340 210

doc/images/eco3_area.png: $(ECO3_LAYOUT)/final/chcomp.def $(ECO3_LAYOUT)/change/changes.rpt $(ECO3_LAYOUT)/eco/changes.rpt scripts/eco_picture.py scripts/shrink_png.py
	mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) scripts/eco_picture.py --def $< --lef $(ECO_PICTURE_LEFS) --changes $(wordlist 2,3,$^) \
	  --area $(ECO3_PICTURE_AREA) --width 1600 --out $(BUILD)/pictures/eco3_area.png
	python3 scripts/shrink_png.py $(BUILD)/pictures/eco3_area.png $@ 2

layout-pictures: doc/images/eco3_area.png
