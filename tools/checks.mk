# Reset X and scan shift checks, simulated by poppy (scripts/reset_x.py, scripts/scan_shift.py)

SIMULATOR := poppy
CHECKS := $(BUILD)/vscripts

# Four states are poppy's default, so every flop and memory starts at X.
RESET_X_SIMULATE := $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -f {files} --top {top}

# The kit's cell models run without their specify blocks.
NETLIST_SIMULATE := $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -nospecify --timescale 1ns/1ps -f {files} --top {top}

.PHONY: checks reset-x reset-x-self-test reset-x-netlist reset-x-netlist-self-test scan-shift scan-shift-self-test
checks: reset-x scan-shift reset-x-netlist

reset-x: reset-x-self-test
	python3 scripts/reset_x.py --simulate '$(RESET_X_SIMULATE)' --out $(CHECKS)/reset_x

reset-x-self-test:
	python3 scripts/reset_x.py --self-test --simulate '$(RESET_X_SIMULATE)' --out $(CHECKS)/reset_x_self_test

scan-shift: scan-shift-self-test
	python3 scripts/scan_shift.py --build $(BUILD) --kit $(KIT)/kit.mk --simulate '$(NETLIST_SIMULATE)' \
	  --out $(CHECKS)/scan_shift

scan-shift-self-test:
	python3 scripts/scan_shift.py --self-test --build $(BUILD) --kit $(KIT)/kit.mk \
	  --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/scan_shift_self_test

# the same reset check on the placed netlists that scan-shift writes
reset-x-netlist: reset-x-netlist-self-test
	python3 scripts/reset_x.py --netlists $(CHECKS)/scan_shift --simulate '$(NETLIST_SIMULATE)' \
	  --out $(CHECKS)/reset_x_netlist

reset-x-netlist-self-test: scan-shift
	python3 scripts/reset_x.py --self-test --netlists $(CHECKS)/scan_shift --simulate '$(NETLIST_SIMULATE)' \
	  --out $(CHECKS)/reset_x_netlist_self_test

# Flat timing of the routed top with every engine copy, timed by laypnr (scripts/flat_timing.py, scripts/flat_timing.tcl)
# The run folders default to those that a plain signoff run of each level writes.
TIMER := laypnr
FLAT_TIMING_THREADS ?= 4
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/chcomp
ENGINE_SIGNOFF_RUN ?= $(BUILD)/signoff/chcomp_engine
# laypnr warns with LPN-0068 in every session, since the design is linked from Liberty without LEF.
FLAT_TIMING := python3 scripts/flat_timing.py --timer '$(TIMER) -exit {script}' --expected-warning LPN-0068 \
  --platform $(KIT_PLATFORM_DIR) --top-run $(TOP_SIGNOFF_RUN) --engine-run $(ENGINE_SIGNOFF_RUN) \
  --threads $(FLAT_TIMING_THREADS)

.PHONY: flat-timing flat-timing-self-test
flat-timing: flat-timing-self-test
	$(FLAT_TIMING) --out $(CHECKS)/flat_timing

flat-timing-self-test:
	$(FLAT_TIMING) --self-test --out $(CHECKS)/flat_timing_self_test

# release 1.1: the ECO's top with the engine of release 1.0
ECO1_SIGNOFF_RUN ?= $(BUILD)/signoff/chcomp-eco1
FLAT_TIMING_ECO1 := python3 scripts/flat_timing.py --timer '$(TIMER) -exit {script}' --expected-warning LPN-0068 \
  --platform $(KIT_PLATFORM_DIR) --top-run $(ECO1_SIGNOFF_RUN) --engine-run $(ENGINE_SIGNOFF_RUN) \
  --threads $(FLAT_TIMING_THREADS)

.PHONY: flat-timing-eco1 flat-timing-eco1-self-test
flat-timing-eco1: flat-timing-eco1-self-test
	$(FLAT_TIMING_ECO1) --out $(CHECKS)/flat_timing_eco1

flat-timing-eco1-self-test:
	$(FLAT_TIMING_ECO1) --self-test --out $(CHECKS)/flat_timing_eco1_self_test

# SRAM supply vias against the SRAMs' own bars, read by laypnr (scripts/check_sram_vias.tcl)
# The top's DRC sees these vias without the memories' metal, so each pad must
# be legal on its own as well as lie on its bar.
ENGINE_ROUTED_ODB ?= $(BUILD)/chcomp_engine/final/chcomp_engine.odb

.PHONY: sram-vias sram-vias-self-test
sram-vias: sram-vias-self-test
	ODB=$(ENGINE_ROUTED_ODB) $(TIMER) -exit scripts/check_sram_vias.tcl 2>&1 | grep -E 'sram-vias:|ERROR|Error'

sram-vias-self-test:
	ODB=$(ENGINE_ROUTED_ODB) SELF_TEST=1 $(TIMER) -exit scripts/check_sram_vias.tcl 2>&1 | grep -E 'sram-vias:|ERROR|Error'

# Release 1.1: the scan shift on the ECO's routed top (chains of release 1.0,
# the engine unchanged), and the reset X check on those netlists with the
# patched copy's bench, which also reads 0x02C and 0x030; its self-test opens
# the D input of REPORT_STALLS bit 0.
ECO1_TOP_DEF := $(ECO1)/layout/final/chcomp.def

.PHONY: checks-eco1 scan-shift-eco1 scan-shift-eco1-self-test reset-x-netlist-eco1 reset-x-netlist-eco1-self-test
checks-eco1: scan-shift-eco1 reset-x-netlist-eco1

scan-shift-eco1: scan-shift-eco1-self-test
	python3 scripts/scan_shift.py --build $(BUILD) --top-def $(ECO1_TOP_DEF) --kit $(KIT)/kit.mk \
	  --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/scan_shift_eco1

scan-shift-eco1-self-test: $(ECO1_TOP_DEF)
	python3 scripts/scan_shift.py --self-test --build $(BUILD) --top-def $(ECO1_TOP_DEF) --kit $(KIT)/kit.mk \
	  --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/scan_shift_eco1_self_test

reset-x-netlist-eco1: reset-x-netlist-eco1-self-test
	python3 scripts/reset_x.py --netlists $(CHECKS)/scan_shift_eco1 --bench-root $(ECO1) \
	  --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/reset_x_netlist_eco1

reset-x-netlist-eco1-self-test: scan-shift-eco1
	python3 scripts/reset_x.py --self-test --netlist-fault report-stalls --netlists $(CHECKS)/scan_shift_eco1 \
	  --bench-root $(ECO1) --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/reset_x_netlist_eco1_self_test

# Release 1.1 on the RTL: the reset X check on the patched copy's RTL and
# bench. Its self-test takes the count's reset out of the stall counters as
# well as the engine's ing_ready reset.
ECO1_RESET_X := python3 scripts/reset_x.py --design $(ECO1)/design.json --bench-root $(ECO1) \
  --simulate '$(RESET_X_SIMULATE)'

.PHONY: reset-x-eco1 reset-x-eco1-self-test
reset-x-eco1: reset-x-eco1-self-test
	$(ECO1_RESET_X) --out $(CHECKS)/reset_x_eco1

reset-x-eco1-self-test: $(ECO1)/files.mk
	$(ECO1_RESET_X) --self-test --rtl-fault report-stalls --out $(CHECKS)/reset_x_eco1_self_test

# Release 1.2: flat timing of the scan ECO's top with the engine of release 1.0
ECO2_SIGNOFF_RUN ?= $(BUILD)/signoff/chcomp-eco2
FLAT_TIMING_ECO2 := python3 scripts/flat_timing.py --timer '$(TIMER) -exit {script}' --expected-warning LPN-0068 \
  --platform $(KIT_PLATFORM_DIR) --top-run $(ECO2_SIGNOFF_RUN) --engine-run $(ENGINE_SIGNOFF_RUN) \
  --threads $(FLAT_TIMING_THREADS)

.PHONY: flat-timing-eco2 flat-timing-eco2-self-test
flat-timing-eco2: flat-timing-eco2-self-test
	$(FLAT_TIMING_ECO2) --out $(CHECKS)/flat_timing_eco2

flat-timing-eco2-self-test:
	$(FLAT_TIMING_ECO2) --self-test --out $(CHECKS)/flat_timing_eco2_self_test

# Release 1.2: the scan shift on the scan ECO's routed top, with chain 32
# as long as the chain map gives and its self-test cut at a register that
# the ECO put on the chain; the reset X check on those netlists and on
# release 1.1's RTL, which 1.2 shares.
ECO2_TOP_DEF := $(ECO2)/layout/final/chcomp.def
ECO2_CHAIN_LENGTHS := --expect-length 32=4586 --expect-length 33=75

.PHONY: checks-eco2 scan-shift-eco2 scan-shift-eco2-self-test reset-x-netlist-eco2 reset-x-netlist-eco2-self-test
checks-eco2: scan-shift-eco2 reset-x-netlist-eco2 reset-x-eco1

scan-shift-eco2: scan-shift-eco2-self-test
	python3 scripts/scan_shift.py --build $(BUILD) --top-def $(ECO2_TOP_DEF) --kit $(KIT)/kit.mk \
	  $(ECO2_CHAIN_LENGTHS) --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/scan_shift_eco2

scan-shift-eco2-self-test: $(ECO2_TOP_DEF)
	python3 scripts/scan_shift.py --self-test --cut-flop 'u_report_stalls.*' --build $(BUILD) --top-def $(ECO2_TOP_DEF) \
	  --kit $(KIT)/kit.mk --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/scan_shift_eco2_self_test

reset-x-netlist-eco2: reset-x-netlist-eco2-self-test
	python3 scripts/reset_x.py --netlists $(CHECKS)/scan_shift_eco2 --bench-root $(ECO1) \
	  --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/reset_x_netlist_eco2

reset-x-netlist-eco2-self-test: scan-shift-eco2
	python3 scripts/reset_x.py --self-test --netlist-fault report-stalls --netlists $(CHECKS)/scan_shift_eco2 \
	  --bench-root $(ECO1) --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/reset_x_netlist_eco2_self_test

# Release 1.3: flat timing of the status ECO's top with the engine of release 1.0
ECO3_SIGNOFF_RUN ?= $(BUILD)/signoff/chcomp-eco3
FLAT_TIMING_ECO3 := python3 scripts/flat_timing.py --timer '$(TIMER) -exit {script}' --expected-warning LPN-0068 \
  --platform $(KIT_PLATFORM_DIR) --top-run $(ECO3_SIGNOFF_RUN) --engine-run $(ENGINE_SIGNOFF_RUN) \
  --threads $(FLAT_TIMING_THREADS)

.PHONY: flat-timing-eco3 flat-timing-eco3-self-test
flat-timing-eco3: flat-timing-eco3-self-test
	$(FLAT_TIMING_ECO3) --out $(CHECKS)/flat_timing_eco3

flat-timing-eco3-self-test:
	$(FLAT_TIMING_ECO3) --self-test --out $(CHECKS)/flat_timing_eco3_self_test

# Release 1.3: the scan shift on the status ECO's routed top, whose chains
# are those of release 1.2, with the self-test cut at a register whose input
# logic the ECO replaced; the reset X check on those netlists and on the
# patched copy's RTL.
ECO3_TOP_DEF := $(ECO3)/layout/final/chcomp.def
ECO3_RESET_X := python3 scripts/reset_x.py --design $(ECO3)/design.json --bench-root $(ECO3) \
  --simulate '$(RESET_X_SIMULATE)'

.PHONY: checks-eco3 scan-shift-eco3 scan-shift-eco3-self-test reset-x-netlist-eco3 reset-x-netlist-eco3-self-test
.PHONY: reset-x-eco3 reset-x-eco3-self-test
checks-eco3: scan-shift-eco3 reset-x-netlist-eco3 reset-x-eco3

scan-shift-eco3: scan-shift-eco3-self-test
	python3 scripts/scan_shift.py --build $(BUILD) --top-def $(ECO3_TOP_DEF) --kit $(KIT)/kit.mk \
	  $(ECO2_CHAIN_LENGTHS) --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/scan_shift_eco3

scan-shift-eco3-self-test: $(ECO3_TOP_DEF)
	python3 scripts/scan_shift.py --self-test --cut-flop 'u_status_bridge.status_data*' --build $(BUILD) --top-def $(ECO3_TOP_DEF) \
	  --kit $(KIT)/kit.mk --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/scan_shift_eco3_self_test

reset-x-netlist-eco3: reset-x-netlist-eco3-self-test
	python3 scripts/reset_x.py --netlists $(CHECKS)/scan_shift_eco3 --bench-root $(ECO3) \
	  --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/reset_x_netlist_eco3

reset-x-netlist-eco3-self-test: scan-shift-eco3
	python3 scripts/reset_x.py --self-test --netlist-fault report-stalls --netlists $(CHECKS)/scan_shift_eco3 \
	  --bench-root $(ECO3) --simulate '$(NETLIST_SIMULATE)' --out $(CHECKS)/reset_x_netlist_eco3_self_test

reset-x-eco3: reset-x-eco3-self-test
	$(ECO3_RESET_X) --out $(CHECKS)/reset_x_eco3

reset-x-eco3-self-test: $(ECO3)/files.mk
	$(ECO3_RESET_X) --self-test --rtl-fault report-stalls --out $(CHECKS)/reset_x_eco3_self_test
