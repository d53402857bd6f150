# Top level and the slice's views

SLICE_VIEWS := $(BUILD)/vtu_slice/views
SLICE_VIEW_STAGE ?= place
SLICE_VIEW_FILES := $(SLICE_VIEWS)/vtu_slice.lef $(foreach corner,slow fast typical,$(SLICE_VIEWS)/vtu_slice_$(corner).lib)
TOP_FLOW := $(FLOW_LIB) flow/vtu/setup.tcl flow/vtu/slice_views.tcl constraints/vtu/func.sdc $(SLICE_VIEW_FILES)

.PHONY: vtu-synth vtu-floorplan vtu-pdn vtu-place slice-views

vtu-synth: $(BUILD)/vtu/synth.v
vtu-floorplan: $(BUILD)/vtu/floorplan.odb
vtu-pdn: $(BUILD)/vtu/pdn.odb
vtu-place: $(BUILD)/vtu/place.odb
slice-views: $(SLICE_VIEW_FILES)

# Pin each level's file list, whatever LEVEL names
$(BUILD)/vtu/synth.inputs $(BUILD)/vtu/synth.v: DESIGN_JSON = design.json
$(BUILD)/vtu_slice/synth.inputs $(BUILD)/vtu_slice/synth.v: DESIGN_JSON = designs/vtu_slice.json

# Write the slice's views from its placed database, one corner per session
$(SLICE_VIEWS)/views.inputs: $(BUILD)/vtu_slice/$(SLICE_VIEW_STAGE).odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/views.tcl flow/vtu_slice/setup.tcl constraints/vtu_slice/func.sdc)

$(SLICE_VIEWS)/vtu_slice_%.lib: $(SLICE_VIEWS)/views.inputs
	BLOCK=vtu_slice STAGE=$(SLICE_VIEW_STAGE) CORNER=$* $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(SLICE_VIEWS)/views_$*.log | $(SHOW)
	test -s $@

$(SLICE_VIEWS)/vtu_slice.lef: $(SLICE_VIEWS)/vtu_slice_slow.lib
	test -s $@

# Synthesize the top with the slice as a black box
# The elaborator hands the black box the slice's local parameters as overrides,
# which no netlist reader accepts, so they are stripped from its instances.
$(BUILD)/vtu/synth.v: $(BUILD)/vtu/synth.inputs
	BLOCK=vtu YOSYS_MAX_THREADS=$(THREADS) yosys -c flow/lib/synth.tcl 2>&1 | tee $(@D)/synth.log | $(SHOW)
	perl -0pi -e 's/^(\s*vtu_slice) #\(\n.*?\n\s*\) (\w+ \()/$$1 $$2/gms' $@
	if grep -q '^ *vtu_slice #(' $@; then echo "synth: slice parameters left in $@"; exit 1; fi

# Stamp the top's stages, with the slice's views among their inputs
$(BUILD)/vtu/floorplan.inputs: $(BUILD)/vtu/synth.v $(SLICE_VIEW_FILES) FORCE
	$(call stamp,$< $(TOP_FLOW) flow/vtu/floorplan.tcl)

$(BUILD)/vtu/pdn.inputs: $(BUILD)/vtu/floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/vtu/pdn.tcl)

$(BUILD)/vtu/place.inputs: $(BUILD)/vtu/pdn.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/vtu/place.tcl)
