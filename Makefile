# Psyllidon-VTU build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8
export BUILD ?= build
LEVEL ?= vtu_slice
DESIGN_JSON ?= $(if $(filter vtu,$(LEVEL)),design.json,designs/$(LEVEL).json)
export DESIGN_JSON

OUT := $(BUILD)/$(LEVEL)
LIBRARY := $(BUILD)/asap7/lib/unpacked
OPENROAD := openroad -exit -no_splash -threads $(THREADS)
FLOW_LIB := flow/lib/asap7.tcl flow/lib/flow.tcl flow/lib/scan.tcl
SHOW := { grep --line-buffered -E '^(flow|scan|synth|check_floorplan|test):|ERROR|Error' || true; }

.PHONY: synth floorplan pdn place global_place image check-sdc check-floorplan test-check-floorplan ci-flow clean-flow FORCE

# Stages of one level
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/place.odb

# Unpack the kit's Liberty
$(LIBRARY):
	@mkdir -p $(@D)
	@for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_{SS,TT,FF}_nldm_2[12]*.lib*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then gunzip -c $$file > $(@D)/$$name; else cp $$file $(@D)/$$name; fi; \
	done
	@touch $@

# Stamp each stage with the checksum of its inputs
# A stage reruns when the content of an input changes, not its date: the stamp
# is rewritten only when the checksum differs, and make compares against it.
define stamp
@mkdir -p $(@D)
@sha1sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

$(BUILD)/%/synth.inputs: FORCE | $(LIBRARY)
	$(call stamp,$(DESIGN_JSON) $(shell jq -r '.files[]' $(DESIGN_JSON)) flow/lib/synth.tcl flow/lib/asap7.tcl flow/$*/setup.tcl)

$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth.v FORCE
	$(call stamp,$< $(FLOW_LIB) flow/$*/setup.tcl flow/$*/floorplan.tcl constraints/$*/func.sdc)

$(BUILD)/%/pdn.inputs: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/$*/setup.tcl flow/$*/pdn.tcl constraints/$*/func.sdc)

$(BUILD)/%/place.inputs: $(BUILD)/%/pdn.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/$*/setup.tcl flow/$*/place.tcl constraints/$*/func.sdc)

# Top level and the slice's views
include flow/vtu/vtu.mk

# Synthesize
$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@start=$$SECONDS; \
	BLOCK=$* YOSYS_MAX_THREADS=$(THREADS) yosys -c flow/lib/synth.tcl 2>&1 | tee $(@D)/synth.log | $(SHOW); \
	echo "flow: $*/synth took $$((SECONDS - start)) s"

# Floorplan, power grid and placement
$(BUILD)/%.odb: $(BUILD)/%.inputs
	@start=$$SECONDS; \
	BLOCK=$(*D) $(OPENROAD) flow/$(*D)/$(*F).tcl 2>&1 | tee $(BUILD)/$*.log | $(SHOW); \
	echo "flow: $* took $$((SECONDS - start)) s"
	@test -s $@

# Picture the placed level
image: $(OUT)/place.png
$(OUT)/place.png: $(OUT)/place.odb flow/lib/image.tcl
	@BLOCK=$(LEVEL) QT_QPA_PLATFORM=offscreen openroad -gui -threads $(THREADS) flow/lib/image.tcl 2>&1 | tee $(OUT)/image.log | $(SHOW)

# Place globally alone, as CI does
global_place: $(OUT)/global_place.odb
$(BUILD)/%/global_place.odb: $(BUILD)/%/place.inputs
	@start=$$SECONDS; \
	BLOCK=$* CI_FLOW=1 $(OPENROAD) flow/$*/place.tcl 2>&1 | tee $(BUILD)/$*/global_place.log | $(SHOW); \
	echo "flow: $*/global_place took $$((SECONDS - start)) s"
	@test -s $@

# Read every mode's constraints on a placed level
CHECKED ?= place
check-sdc: $(OUT)/$(CHECKED).odb
	@for mode in func shift; do \
	  BLOCK=$(LEVEL) STAGE=$(CHECKED) MODE=$$mode $(OPENROAD) flow/lib/check_sdc.tcl 2>&1 | tee $(OUT)/check_sdc_$$mode.log | $(SHOW); \
	done

# Hold a placed level to the floorplan targets
check-floorplan: $(OUT)/$(CHECKED).odb
	@BLOCK=$(LEVEL) ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(OUT)/check_floorplan.log | $(SHOW)

# Show that the floorplan check fails on a mutated placement
test-check-floorplan: $(OUT)/$(CHECKED).odb
	@BLOCK=$(LEVEL) ODB=$< MUTATED=$(OUT)/mutated.odb $(OPENROAD) tests/cases/floorplan_mutation.tcl 2>&1 | $(SHOW)
	@if BLOCK=$(LEVEL) ODB=$(OUT)/mutated.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/mutated_check.log 2>&1; then \
	  echo "test: the floorplan check passed a mutated placement"; exit 1; \
	fi
	@grep "^check_floorplan: FAIL" $(OUT)/mutated_check.log
	@echo "test: the floorplan check rejects the mutated placement"

# CI: the slice through global placement, with its constraint and floorplan checks
ci-flow:
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory LEVEL=vtu_slice CHECKED=global_place check-sdc check-floorplan test-check-floorplan; \
	echo "flow: ci-flow took $$((SECONDS - start)) s"

clean-flow:
	@rm -rf $(OUT)

FORCE:

# Project checks
.PHONY: bench model ci
bench:
	scripts/run_bench.sh

model:
	$(MAKE) -C models model

ci:
	scripts/ci.sh
