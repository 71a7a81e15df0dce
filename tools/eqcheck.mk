# Equivalence of synthesized netlists with their RTL, by eqcheck (tools/eqcheck_job.yaml)

EQCHECK := eqcheck
EQCHECK_WALL ?= 3600

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(1))))
EQCHECK_LIBERTY := $(KIT_LIB_SS_LVT) $(KIT_LIB_SS_RVT) $(KIT_LIB_SS_SLVT) \
  $(KIT_MACRO_LIB_fakeram_256x64) $(KIT_MACRO_LIB_fakeram7_256x32)

# $(call equivalence_level,TOP,SYNTH_DIR,OUT,FILES,CLOCKS,GOLDEN_X,EXTRA_JOB_LINE,REF_WORDS)
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with every input one level below. Only exit 0 is a pass. The synthesis stages of a level
# with a black box name the box without defining it, so each copied stage gets the box's ports.
define equivalence_level
$(eval $(call content_stamp,$(3)/inputs.sha,$(4) $(2)/$(1).v tools/eqcheck_job.yaml tools/eqcheck.mk,$(5) $(6) $(7) $(8) $(shell $(EQCHECK) --version)))

$(3)/passed: $(3)/inputs.sha
	rm -rf $(3)/inputs $(3)/passed
	mkdir -p $(3)/inputs
	gatesyn ref --top $(1) $(foreach lib,$(EQCHECK_LIBERTY),--lib $(lib)) $(8) \
	  -o $(3)/inputs/ref.v --findings $(3)/inputs/ref.findings $(abspath $(4)) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	cp $(2)/$(1).v $(3)/inputs/netlist.v
	cp -r $(2)/stages $(3)/inputs/stages
	$(if $(8),for stage in $(3)/inputs/stages/*.v; do tail -n +2 $(3)/inputs/ref.v.boxes >> $$$$stage; done)
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call quoted_list,$(EQCHECK_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(5))|" -e "s|@GOLDEN_X@|$(6)|" -e "s|@WALL@|$(EQCHECK_WALL)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck_job.yaml > $(3)/job.yaml
	$(if $(7),echo '$(7)' >> $(3)/job.yaml)
	cd $$$$(realpath $(3)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep -E 'Verdict|Found|NOT VERIFIED|VERIFIED' eqcheck.out | tail -5; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence of $(1): exit $$$$status"; exit 1; fi
	touch $$@
endef

$(eval $(call equivalence_level,chcomp_engine,$(BUILD)/chcomp_engine/synth,$(BUILD)/chcomp_engine/equivalence,$(ENGINE_FILES),clk,free,,))

# The top has two clocks, so the pulse and crossing rule is off there, and crossings are left to sign-off.
$(eval $(call equivalence_level,chcomp,$(BUILD)/chcomp/synth,$(BUILD)/chcomp/equivalence,$(TOP_FILES),clk pclk,free,control_rule: off,--blackbox chcomp_engine))

# release 1.1: the top from the patched copy (Makefile, ECO1)
$(eval $(call equivalence_level,chcomp,$(ECO1)/synth,$(ECO1)/equivalence,$(ECO1_FILES),clk pclk,free,control_rule: off,--blackbox chcomp_engine))

.PHONY: equivalence-eco1
equivalence-eco1: $(ECO1)/equivalence/passed

# release 1.3: the top from its own patched copy (Makefile, ECO3)
$(eval $(call equivalence_level,chcomp,$(ECO3)/synth,$(ECO3)/equivalence,$(ECO3_FILES),clk pclk,free,control_rule: off,--blackbox chcomp_engine))

.PHONY: equivalence-eco3
equivalence-eco3: $(ECO3)/equivalence/passed

# placed netlists against the synthesized ones
# $(call equivalence_placed,TOP,OUT,CLOCKS,EXTRA_JOB_LINE,BOXES)
# The scan outputs come off both copies and scan_en is held at 0, so the functional logic is
# compared. Together with the proof above this takes the placed netlist back to the RTL.
define equivalence_placed
$(eval $(call content_stamp,$(2)/inputs.sha,$(BUILD)/$(1)/place/$(1).odb $(BUILD)/$(1)/synth/$(1).v tools/eqcheck_netlists.yaml tools/eqcheck.mk scripts/strip_ports.tcl $(5),$(3) $(4) $(shell $(EQCHECK) --version)))

$(2)/passed: $(2)/inputs.sha
	rm -rf $(2)/inputs $(2)/passed
	mkdir -p $(2)/inputs
	tclsh scripts/strip_ports.tcl $(BUILD)/$(1)/synth/$(1).v $(2)/inputs/synth.v scan_out
	tclsh scripts/strip_ports.tcl $(BUILD)/$(1)/place/$(1).v $(2)/inputs/placed.v scan_out
	$(if $(5),cp $(5) $(2)/inputs/boxes.v)
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call quoted_list,$(EQCHECK_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(3))|" -e "s|@BOXES@|$(if $(5),$(comma) 'inputs/boxes.v')|" \
	  -e "s|@WALL@|$(EQCHECK_WALL)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_netlists.yaml > $(2)/job.yaml
	$(if $(4),echo '$(4)' >> $(2)/job.yaml)
	cd $$$$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; grep -E 'Verdict|EQUIVALENT' eqcheck.out | tail -3; \
	  if [ $$$$status -ne 0 ]; then echo "placed equivalence of $(1): exit $$$$status"; exit 1; fi
	touch $$@
endef

$(eval $(call equivalence_placed,chcomp_engine,$(BUILD)/chcomp_engine/equivalence_placed,clk,,))
$(eval $(call equivalence_placed,chcomp,$(BUILD)/chcomp/equivalence_placed,clk pclk,control_rule: off,$(BUILD)/chcomp/equivalence/inputs/ref.v.boxes))
$(BUILD)/chcomp/equivalence/inputs/ref.v.boxes: $(BUILD)/chcomp/equivalence/passed

.PHONY: eqcheck
eqcheck: equivalence
