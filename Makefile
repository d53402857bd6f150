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
OPENROAD_SESSION := openroad -exit -no_splash -threads $(THREADS)

# Report each OpenROAD session's peak memory and wall time on a flow line
# The peak is GNU time's largest resident set of the session, so the stage logs
# keep it and SHOW passes it. The check of the views judges a part by the last
# line of its log, so its sessions stay unmeasured.
MEASURE := bash -c 'usage=$$(mktemp) || exit 1; /usr/bin/time -q -o "$$usage" -f "%e %M" "$$@"; status=$$?; \
  read wall peak < "$$usage"; rm -f "$$usage"; name=$${BLOCK:+$$BLOCK/}$$(basename -- "$${@: -1}"); \
  if [ -n "$$peak" ]; then awk -v name="$$name" -v wall="$$wall" -v peak="$$peak" -v status=$$status \
    "BEGIN { printf \"flow: openroad %s peak %.2f GB in %.0f s%s\n\", name, peak / 1048576, wall, status ? \", exit \" status : \"\" }" >&2; \
  else echo "flow: openroad $$name was not measured, exit $$status" >&2; fi; exit $$status' measure
OPENROAD := $(MEASURE) $(OPENROAD_SESSION)
check-views: OPENROAD = $(OPENROAD_SESSION)
FLOW_LIB := flow/lib/asap7.tcl flow/lib/flow.tcl flow/lib/scan.tcl
SHOW := { grep --line-buffered -E '^(flow|scan|synth|check_floorplan|test):|ERROR|Error' || true; }

.PHONY: synth floorplan pdn place clock global_route route eco eco_route eco2 eco2_route eco3 eco3_route eco_vt final gds global_place image check-sdc check-floorplan test-check-floorplan ci-flow clean-flow FORCE

# Stages of one level
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/place.odb
clock: $(OUT)/clock.odb
global_route: $(OUT)/global_route.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
eco_route: $(OUT)/eco_route.odb
eco2: $(OUT)/eco2.odb
eco2_route: $(OUT)/eco2_route.odb
eco3: $(OUT)/eco3.odb
eco3_route: $(OUT)/eco3_route.odb
eco_vt: $(OUT)/eco_vt.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds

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
	$(call stamp,$(DESIGN_JSON) $(shell jq -r '.files[]' $(DESIGN_JSON)) flow/lib/synth.tcl flow/lib/abc_map.script flow/lib/asap7.tcl flow/$*/setup.tcl)

$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth.v FORCE
	$(call stamp,$< $(FLOW_LIB) flow/$*/setup.tcl flow/$*/floorplan.tcl constraints/$*/func.sdc)

$(BUILD)/%/pdn.inputs: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/$*/setup.tcl flow/$*/pdn.tcl constraints/$*/func.sdc)

$(BUILD)/%/place.inputs: $(BUILD)/%/pdn.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/$*/setup.tcl flow/$*/place.tcl constraints/$*/func.sdc)

$(BUILD)/%/clock.inputs: $(BUILD)/%/place.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/clock.tcl flow/$*/setup.tcl flow/$*/clock.tcl constraints/$*/func.sdc)

$(BUILD)/%/global_route.inputs: $(BUILD)/%/clock.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/global_route.tcl flow/lib/eco.tcl flow/$*/setup.tcl constraints/$*/func.sdc)

$(BUILD)/%/route.inputs: $(BUILD)/%/global_route.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/route.tcl flow/$*/setup.tcl constraints/$*/func.sdc)

$(BUILD)/%/eco.inputs: $(BUILD)/%/route.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/eco.tcl flow/$*/eco.tcl flow/$*/setup.tcl constraints/$*/func.sdc)

$(BUILD)/%/eco_route.inputs: $(BUILD)/%/eco.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/$*/setup.tcl constraints/$*/func.sdc)

$(BUILD)/%/eco2.inputs: $(BUILD)/%/eco_route.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_measured.tcl flow/lib/eco2.tcl flow/lib/extract.tcl flow/$*/setup.tcl constraints/$*/func.sdc)

$(BUILD)/%/eco2_route.inputs: $(BUILD)/%/eco2.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/eco2_route.tcl flow/lib/eco2_detail.tcl $(wildcard flow/$*/eco2_stop_pins.tcl) flow/$*/setup.tcl constraints/$*/func.sdc)

$(BUILD)/%/eco3.inputs: $(BUILD)/%/eco2_route.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_measured.tcl flow/lib/eco3.tcl flow/lib/extract.tcl flow/$*/setup.tcl constraints/$*/func.sdc)

$(BUILD)/%/eco3_route.inputs: $(BUILD)/%/eco3.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/eco3_route.tcl flow/lib/eco3_detail.tcl $(wildcard flow/$*/eco3_stop_pins.tcl) flow/$*/setup.tcl constraints/$*/func.sdc)

$(BUILD)/%/eco_vt.inputs: $(BUILD)/%/eco3_route.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/eco_vt.tcl flow/lib/eco_measured.tcl flow/lib/extract.tcl flow/$*/setup.tcl constraints/$*/func.sdc)

$(BUILD)/%/final.inputs: $(BUILD)/%/eco_vt.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/lib/final.tcl flow/$*/setup.tcl constraints/$*/func.sdc)

# Top level and the slice's views
include flow/vtu/vtu.mk

# The project's own checks
include scripts/latency.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/docs.mk
include scripts/views.mk

# Synthesize
$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@start=$$SECONDS; \
	BLOCK=$* YOSYS_MAX_THREADS=$(THREADS) yosys -c flow/lib/synth.tcl 2>&1 | tee $(@D)/synth.log | $(SHOW); \
	echo "flow: $*/synth took $$((SECONDS - start)) s"

# Run a stage: the level's own script, or the library's where the level has none
# Each stage has a pattern rule of its own, since make uses one pattern rule
# only once in a chain of rebuilt targets.
define stage_rule
$$(BUILD)/%/$(1).odb: $$(BUILD)/%/$(1).inputs
	@start=$$$$SECONDS; \
	script=flow/$$*/$(1).tcl; [ -f $$$$script ] || script=flow/lib/$(1).tcl; \
	BLOCK=$$* $$(OPENROAD) $$$$script 2>&1 | tee $$(BUILD)/$$*/$(1).log | $$(SHOW); \
	echo "flow: $$*/$(1) took $$$$((SECONDS - start)) s"
	@test -s $$@
endef
$(foreach stage,floorplan pdn place clock global_route route eco eco_route eco2 eco2_route eco3 eco3_route eco_vt final,$(eval $(call stage_rule,$(stage))))

# Stream the layout, with the kit's cells and any hardened block merged in
# The SRAMs have no layout and stay empty cells. The technology file names
# its LEFs relative to the DEF's folder, or the GDS loses its vias.
GDS_CELLS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb
	@cd $(@D) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	    $(if $(filter vtu,$*),$(abspath $(SLICE_VIEWS))/vtu_slice.lef) \
	  --reference-dir . --map-files > gds.log 2>&1
	@cd $(@D) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=final.def \
	  -rd in_files="$(GDS_CELLS) $(if $(filter vtu,$*),$(abspath $(BUILD))/vtu_slice/final.gds)" \
	  -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a gds.log | grep -E '^\[(ERROR|WARNING)' || true
	@test -s $@ && ! grep -q '^\[ERROR' $(@D)/gds.log
	@echo "flow: wrote $@"

# Picture a level at a stage
# The picture is drawn from the database at hand and never builds a stage,
# since a top stage would start the slice's stages beside a running flow.
IMAGE_STAGE ?= place
.PHONY: image
image:
	@test -f $(OUT)/$(IMAGE_STAGE).odb || { echo "image: no $(OUT)/$(IMAGE_STAGE).odb"; exit 1; }
	@BLOCK=$(LEVEL) STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen openroad -gui -threads $(THREADS) flow/lib/image.tcl 2>&1 | tee $(OUT)/image.log | $(SHOW)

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

# Show that the floorplan check rejects each mutation of a placement alone
MUTATIONS_vtu_slice := turn pin keep-out chain-loop chain-fork chain-balance scan-enable
MUTATIONS_vtu := channel spine outline
test-check-floorplan: $(OUT)/$(CHECKED).odb
	@for mutation in $(MUTATIONS_$(LEVEL)); do \
	  log=$(OUT)/mutated_$$mutation.log; \
	  MUTATIONS=$$mutation BLOCK=$(LEVEL) ODB=$< MUTATED=$(OUT)/mutated.odb $(OPENROAD) tests/cases/floorplan_mutation.tcl > $$log 2>&1; \
	  expect=$$(sed -n 's/^mutation: expect //p' $$log); \
	  if BLOCK=$(LEVEL) ODB=$(OUT)/mutated.odb $(OPENROAD) scripts/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "test: the floorplan check passed the mutation $$mutation"; exit 1; \
	  fi; \
	  grep -q "^check_floorplan: $$expect" $$log || { echo "test: $$mutation did not fail $$expect"; exit 1; }; \
	  echo "test: the floorplan check rejects $$mutation ($$expect)"; \
	done

# CI: the slice through global placement, with its constraint and floorplan checks
ci-flow:
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory LEVEL=vtu_slice CHECKED=global_place check-sdc check-floorplan test-check-floorplan; \
	echo "flow: ci-flow took $$((SECONDS - start)) s"

clean-flow:
	@rm -rf $(OUT)

FORCE:

# Project checks
.PHONY: bench bench-throughput model ci signoff
bench:
	scripts/run_bench.sh

# Throughput runs at one and at three engines per slice, each engine count built and run in a folder of its own, side by side
BENCH_BUILD ?= $(BUILD)/bench
THROUGHPUT_ENGINES := 1 3
THROUGHPUT_RUNS := workload_block workload_diagonal
bench-throughput:
	@failed=0; \
	pids=(); \
	for engines in $(THROUGHPUT_ENGINES); do \
	  echo "bench-throughput: ENGINES = $$engines"; \
	  rm -f $(BENCH_BUILD)_engines_$$engines/logs/test=*.log; \
	  mkdir -p $(BENCH_BUILD)_engines_$$engines; \
	  BENCH_ENGINES=$$engines BENCH_BUILD=$(BENCH_BUILD)_engines_$$engines scripts/run_bench.sh $(THROUGHPUT_RUNS) \
	    > $(BENCH_BUILD)_engines_$$engines/throughput.log 2>&1 & \
	  pids+=($$!); \
	done; \
	for pid in $${pids[@]}; do wait $$pid || failed=1; done; \
	for engines in $(THROUGHPUT_ENGINES); do sed "s/^/bench-throughput: ENGINES = $$engines: /" $(BENCH_BUILD)_engines_$$engines/throughput.log; done; \
	for engines in $(THROUGHPUT_ENGINES); do \
	  for run in $(THROUGHPUT_RUNS); do \
	    figure=""; \
	    verdict="not run"; \
	    for log in $(BENCH_BUILD)_engines_$$engines/logs/test=$$run,*.log; do \
	      [ -f "$$log" ] || continue; \
	      figure=$$(sed -n 's/^FIGURE steps_per_engine_cycle //p' "$$log"); \
	      verdict=$$(grep -v '^- ' "$$log" | tail -n 1 || true); \
	    done; \
	    echo "bench-throughput: ENGINES = $$engines, $$run: steps_per_engine_cycle $${figure:-none}, $$verdict"; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

model:
	$(MAKE) -C models model

ci:
	scripts/ci.sh

# Rebuild both levels to GDS, sign them off, check their views and run the project's own checks
signoff:
	scripts/signoff.sh
