# Top level and the slice's views

SLICE_VIEWS := $(BUILD)/vtu_slice/views
SLICE_VIEW_STAGE ?= final
SLICE_LEF := $(SLICE_VIEWS)/vtu_slice.lef
SLICE_LIBS := $(foreach corner,slow fast typical,$(SLICE_VIEWS)/vtu_slice_$(corner).lib)
SLICE_LATENCY := $(foreach corner,slow fast,$(SLICE_VIEWS)/vtu_slice_$(corner).latency)
SLICE_VIEW_FILES := $(SLICE_LEF) $(SLICE_LIBS) $(SLICE_LATENCY)
SLICE_BUDGETS := $(BUILD)/vtu/slice_budget
SLICE_BUDGET_LIBS := $(foreach corner,slow fast,$(SLICE_BUDGETS)/vtu_slice_$(corner).lib)
TOP_FLOW := $(FLOW_LIB) flow/vtu/setup.tcl constraints/vtu/func.sdc $(SLICE_LEF)

.PHONY: vtu-synth vtu-floorplan vtu-pdn vtu-place vtu-clock vtu-route vtu-eco vtu-eco-route vtu-eco2 vtu-eco2-route vtu-eco3 vtu-eco3-route vtu-eco-vt vtu-final vtu-gds slice-views

vtu-synth: $(BUILD)/vtu/synth.v
vtu-floorplan: $(BUILD)/vtu/floorplan.odb
vtu-pdn: $(BUILD)/vtu/pdn.odb
vtu-place: $(BUILD)/vtu/place.odb
vtu-clock: $(BUILD)/vtu/clock.odb
vtu-route: $(BUILD)/vtu/route.odb
vtu-eco: $(BUILD)/vtu/eco.odb
vtu-eco-route: $(BUILD)/vtu/eco_route.odb
vtu-eco2: $(BUILD)/vtu/eco2.odb
vtu-eco2-route: $(BUILD)/vtu/eco2_route.odb
vtu-eco3: $(BUILD)/vtu/eco3.odb
vtu-eco3-route: $(BUILD)/vtu/eco3_route.odb
vtu-eco-vt: $(BUILD)/vtu/eco_vt.odb
vtu-final: $(BUILD)/vtu/final.odb
vtu-gds: $(BUILD)/vtu/final.gds
slice-views: $(SLICE_VIEW_FILES)

# Pin each level's file list, whatever LEVEL names
$(BUILD)/vtu/synth.inputs $(BUILD)/vtu/synth.v: DESIGN_JSON = design.json
$(BUILD)/vtu_slice/synth.inputs $(BUILD)/vtu_slice/synth.v: DESIGN_JSON = designs/vtu_slice.json

# Write the slice's views from its final database and parasitics, one corner
# per session
SLICE_SPEF := $(if $(filter final,$(SLICE_VIEW_STAGE)),$(BUILD)/vtu_slice/final.spef)
$(SLICE_VIEWS)/views.inputs: $(BUILD)/vtu_slice/$(SLICE_VIEW_STAGE).odb FORCE
	$(call stamp,$< $(SLICE_SPEF) $(FLOW_LIB) flow/lib/views.tcl flow/vtu_slice/setup.tcl constraints/vtu_slice/func.sdc)

$(SLICE_VIEWS)/vtu_slice_%.lib: $(SLICE_VIEWS)/views.inputs
	BLOCK=vtu_slice STAGE=$(SLICE_VIEW_STAGE) CORNER=$* $(if $(SLICE_SPEF),SPEF=$(SLICE_SPEF)) $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(SLICE_VIEWS)/views_$*.log | $(SHOW)
	test -s $@

$(SLICE_VIEWS)/vtu_slice.lef $(SLICE_VIEWS)/vtu_slice_slow.latency: $(SLICE_VIEWS)/vtu_slice_slow.lib
	test -s $@

$(SLICE_VIEWS)/vtu_slice_fast.latency: $(SLICE_VIEWS)/vtu_slice_fast.lib
	test -s $@

# Model the slice by its port budgets for the top's repair
# The slice's own view gives its real delays, which leave the top's side of a
# boundary path free to take more than its share, so every stage that repairs
# timing, from the clock tree to eco_vt, reads a copy held to the budgets of
# the slice's constraints. The final stage and sign-off read the real view.
$(SLICE_BUDGETS)/vtu_slice_%.lib: $(SLICE_VIEWS)/vtu_slice_%.lib $(SLICE_VIEWS)/vtu_slice_%.latency constraints/vtu_slice/func.sdc flow/vtu/budget_model.tcl
	@mkdir -p $(@D)
	tclsh flow/vtu/budget_model.tcl $< $(word 2,$^) constraints/vtu_slice/func.sdc $* $@ | $(SHOW_BUDGET)

SHOW_BUDGET := grep --line-buffered '^budget_model'
TOP_REPAIR_STAGES := clock global_route route eco eco_route eco2 eco2_route eco3 eco3_route eco_vt
$(foreach stage,$(TOP_REPAIR_STAGES),$(BUILD)/vtu/$(stage).odb): private export BLOCK_BUDGETS = $(abspath $(SLICE_BUDGETS))

# Synthesize the top with the slice as a black box
# The elaborator hands the black box the slice's local parameters as overrides,
# which no netlist reader accepts, so they are stripped from its instances.
$(BUILD)/vtu/synth.v: $(BUILD)/vtu/synth.inputs
	BLOCK=vtu YOSYS_MAX_THREADS=$(THREADS) yosys -c flow/lib/synth.tcl 2>&1 | tee $(@D)/synth.log | $(SHOW)
	perl -0pi -e 's/^(\s*vtu_slice) #\(\n.*?\n\s*\) (\w+ \()/$$1 $$2/gms' $@
	if grep -q '^ *vtu_slice #(' $@; then echo "synth: slice parameters left in $@"; exit 1; fi

# Stamp the top's stages, with the slice's views among their inputs
# Floorplan, grid and placement follow the slice's abstract, which holds only
# its outline, pins and blocked layers, so a change inside the slice brings
# the top back at its clock stage. Placement reads the slice's timing views
# for its timing weights only, so it may start from the views of the slice's
# clock stage, and the stages that repair timing, from the clock tree on,
# follow the timing views.
$(BUILD)/vtu/floorplan.inputs: $(BUILD)/vtu/synth.v $(SLICE_VIEW_FILES) FORCE
	$(call stamp,$< $(TOP_FLOW) flow/vtu/floorplan.tcl)

$(BUILD)/vtu/pdn.inputs: $(BUILD)/vtu/floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/vtu/pdn.tcl)

$(BUILD)/vtu/place.inputs: $(BUILD)/vtu/pdn.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/vtu/place.tcl)

$(BUILD)/vtu/clock.inputs: $(BUILD)/vtu/place.odb $(SLICE_LIBS) $(SLICE_LATENCY) $(SLICE_BUDGET_LIBS) FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_LATENCY) $(SLICE_BUDGET_LIBS) flow/lib/clock.tcl flow/lib/clock_top.tcl flow/vtu/clock.tcl)

$(BUILD)/vtu/global_route.inputs: $(BUILD)/vtu/clock.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_BUDGET_LIBS) flow/lib/global_route.tcl flow/lib/eco.tcl)

$(BUILD)/vtu/route.inputs: $(BUILD)/vtu/global_route.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_BUDGET_LIBS) flow/vtu/route.tcl)

$(BUILD)/vtu/eco.inputs: $(BUILD)/vtu/route.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_BUDGET_LIBS) flow/lib/eco.tcl flow/vtu/eco.tcl)

$(BUILD)/vtu/eco_route.inputs: $(BUILD)/vtu/eco.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_BUDGET_LIBS) flow/lib/eco.tcl flow/lib/eco_route.tcl)

$(BUILD)/vtu/eco2.inputs: $(BUILD)/vtu/eco_route.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_BUDGET_LIBS) flow/lib/eco.tcl flow/lib/eco_measured.tcl flow/vtu/eco2.tcl flow/lib/extract.tcl)

$(BUILD)/vtu/eco2_route.inputs: $(BUILD)/vtu/eco2.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_BUDGET_LIBS) flow/lib/eco2_route.tcl flow/lib/eco2_detail.tcl)

$(BUILD)/vtu/eco3.inputs: $(BUILD)/vtu/eco2_route.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_BUDGET_LIBS) flow/lib/eco.tcl flow/lib/eco_measured.tcl flow/lib/eco3.tcl flow/lib/extract.tcl)

$(BUILD)/vtu/eco3_route.inputs: $(BUILD)/vtu/eco3.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_BUDGET_LIBS) flow/lib/eco3_route.tcl flow/lib/eco3_detail.tcl $(wildcard flow/vtu/eco3_stop_pins.tcl))

$(BUILD)/vtu/eco_vt.inputs: $(BUILD)/vtu/eco3_route.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) $(SLICE_BUDGET_LIBS) flow/lib/eco_vt.tcl flow/lib/eco_measured.tcl flow/lib/extract.tcl)

$(BUILD)/vtu/final.inputs: $(BUILD)/vtu/eco_vt.odb FORCE
	$(call stamp,$< $(TOP_FLOW) $(SLICE_LIBS) flow/lib/final.tcl)

# The top's layout takes in the slice's
$(BUILD)/vtu/final.gds: $(BUILD)/vtu_slice/final.gds

# Write the bumps' feed points from the top's grid, and check them
.PHONY: bumps check-bumps test-check-bumps
BUMPS := signoff/vtu.bumps.toml
bumps: $(BUILD)/vtu/final.odb
	ODB=$< SOURCES=$(BUMPS) $(OPENROAD) scripts/bump_sources.tcl 2>&1 | grep --line-buffered '^bump_sources'

check-bumps: $(BUILD)/vtu/final.odb
	ODB=$< SOURCES=$(BUMPS) CHECK=1 $(OPENROAD) scripts/bump_sources.tcl 2>&1 | grep --line-buffered '^bump_sources'

# Show that the check rejects feed points shifted off the straps
test-check-bumps: $(BUILD)/vtu/final.odb
	@sed -E 's/\["M9", ([0-9.]+),/["M9", 1\1,/' $(BUMPS) > $(BUILD)/vtu/bumps_shifted.toml
	@if ODB=$< SOURCES=$(BUILD)/vtu/bumps_shifted.toml CHECK=1 $(OPENROAD) scripts/bump_sources.tcl > $(BUILD)/vtu/bumps_shifted.log 2>&1; then \
	  echo "test: the bump check passed shifted feed points"; exit 1; \
	fi
	@grep '^bump_sources: FAIL' $(BUILD)/vtu/bumps_shifted.log
	@echo "test: the bump check rejects shifted feed points"

# Estimate the drop of the top's grid alone, with each slice drawn at one point
.PHONY: grid-drop
grid-drop: $(BUILD)/vtu/pdn.odb
	BLOCK=vtu ODB=$< $(OPENROAD) scripts/grid_drop.tcl 2>&1 | grep --line-buffered -E '^grid_drop|ERROR'
