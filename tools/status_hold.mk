# Status word held through a core reset: the checker run on release 1.2 and on release 1.3, simulated by poppy

STATUS_HOLD_BEFORE := $(BUILD)/eco/status_hold_before
STATUS_HOLD_RUN := +test=fetch_sweep,status_sweep

# $(call status_hold_files,COPY) lists the copy's RTL, the clock gate model,
# its bench and both checker files.
status_hold_files = python3 -c 'import json, sys; root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
  print("\n".join(design["files"] + [root + "/tb/cells/ICGx1_ASAP7_75t_L.sv"] + design["bench"]["files"] \
  + [root + "/tb/gate_check.sv", root + "/tb/status_hold_check.sv"]))' $(1) > $(1)/status_hold.f

status_hold_simulate = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
  -f $(1)/status_hold.f --top chcomp_tb $(STATUS_HOLD_RUN) > $(1)/status_hold.log 2>&1

.PHONY: status-hold-before status-hold-check

# Release 1.2 with the new bench must fail on the status word alone. The
# simulator goes on after an assertion, so the run must still reach BENCH
# PASS, and every error must be the status_data one.
status-hold-before:
	rm -rf $(STATUS_HOLD_BEFORE)
	mkdir -p $(STATUS_HOLD_BEFORE)
	cp -r rtl tb design.json $(STATUS_HOLD_BEFORE)/
	for patch in $(ECO1_PATCHES) eco/status_hold/tb.patch; do patch -p1 -s -d $(STATUS_HOLD_BEFORE) < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(STATUS_HOLD_BEFORE)/rtl/|' -e 's|"tb/|"$(STATUS_HOLD_BEFORE)/tb/|' $(STATUS_HOLD_BEFORE)/design.json
	$(call status_hold_files,$(STATUS_HOLD_BEFORE))
	! $(call status_hold_simulate,$(STATUS_HOLD_BEFORE))
	grep -m1 '^ERROR: .*status_data changed from .* while status_ack_sync is high' $(STATUS_HOLD_BEFORE)/status_hold.log
	! grep -v 'status_data changed' $(STATUS_HOLD_BEFORE)/status_hold.log | grep '^ERROR'
	! grep 'BENCH FAIL' $(STATUS_HOLD_BEFORE)/status_hold.log
	grep -q '^BENCH PASS$$' $(STATUS_HOLD_BEFORE)/status_hold.log

# Release 1.3 must pass, with both checkers bound and exercised.
status-hold-check: $(ECO3)/files.mk
	test -f $(ECO3)/tb/status_hold_check.sv
	$(call status_hold_files,$(ECO3))
	$(call status_hold_simulate,$(ECO3))
	! grep -E '^ERROR|BENCH FAIL' $(ECO3)/status_hold.log
	grep '^crossing checkers: 1 on the status word over [1-9][0-9]* answers, 1 on the configuration copy over [1-9][0-9]* loads' \
	  $(ECO3)/status_hold.log | tail -1
	grep -q '^BENCH PASS$$' $(ECO3)/status_hold.log
