# Flat timing of the assembled unit

FLAT := $(BUILD)/flat
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT)/$(mode)_$(corner)))
FLAT_SHOW := { grep --line-buffered -E '^flat_timing:|Error' || true; }

.PHONY: flat-timing

# Take the final netlists and wires, or with DEVELOP=1 the placed databases
# ESTIMATE=1 adds the wires that placement estimates for each placed level.
ifeq ($(DEVELOP),1)
FLAT_TOP_DB ?= $(BUILD)/vtu/place.odb
FLAT_SLICE_DB ?= $(BUILD)/vtu_slice/place.odb
FLAT_SLICE_VIEWS ?= $(BUILD)/vtu_slice/views
FLAT_TOP_NETLIST ?= $(FLAT)/placed/vtu.v
FLAT_SLICE_NETLIST ?= $(FLAT)/placed/vtu_slice.v
ifeq ($(ESTIMATE),1)
FLAT_TOP_SPEF ?= $(FLAT)/placed/vtu.spef
FLAT_SLICE_SPEF ?= $(FLAT)/placed/vtu_slice.spef
endif
else
FLAT_TOP_NETLIST ?= $(BUILD)/vtu/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/vtu_slice/final.v
FLAT_TOP_SPEF ?= $(BUILD)/vtu/final.spef
FLAT_SLICE_SPEF ?= $(BUILD)/vtu_slice/final.spef
endif

# Write a placed level's netlist, and its wires as placement estimates them
define write_placed
@mkdir -p $(@D)
@printf '%s\n' \
  'source flow/lib/asap7.tcl' \
  'foreach file [concat [cell_liberty SS {L R SL}] $$macro_liberty] { read_liberty $$file }' \
  'read_db $(1)' \
  'write_verilog $@' \
  'source $$platform_dir/setRC.tcl' \
  'estimate_parasitics -placement -spef_file $(@:.v=.spef)' \
  'puts "flat_timing: wrote $@ and $(@:.v=.spef) from $(1)"' \
  | $(OPENROAD) /dev/stdin 2>&1 | tee $(@:.v=.log) | $(FLAT_SHOW)
@test -s $@
endef

$(FLAT)/placed/vtu.v: $(FLAT_TOP_DB) | $(LIBRARY)
	$(call write_placed,$<)

$(FLAT)/placed/vtu_slice.v: $(FLAT_SLICE_DB) | $(LIBRARY)
	$(call write_placed,$<)

# Time one mode at one corner in a session of its own
# A session that fails still lets the others run, and flat-timing judges all.
$(FLAT)/%.txt: FORCE $(if $(filter 1,$(DEVELOP)),$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)) | $(LIBRARY)
	@mkdir -p $(@D)
	@rm -f $@
	@MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUT=$(FLAT) DEVELOP=$(DEVELOP) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) PERIOD=$(FLAT_PERIOD) HELD_SCAN_ENABLE=$(FLAT_HELD_SCAN_ENABLE) \
	  sta -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl 2>&1 | tee $(FLAT)/$*.log | $(FLAT_SHOW) || true

# Time both modes at SS and FF, gather the tables and judge every session
flat-timing: $(addsuffix .txt,$(FLAT_SESSIONS))
	@{ echo "Flat timing of vtu: setup at SS and hold at FF"; \
	  printf '%-6s %10s %12s %8s %10s %12s %8s\n' mode "setup (ps)" "TNS (ps)" failing "hold (ps)" "TNS (ps)" failing; \
	  for mode in func shift; do \
	    setup=$$(awk '$$1 == "setup" { print $$2, $$3, $$4 }' $(FLAT)/$${mode}_slow.txt 2>/dev/null); \
	    hold=$$(awk '$$1 == "hold" { print $$2, $$3, $$4 }' $(FLAT)/$${mode}_fast.txt 2>/dev/null); \
	    printf '%-6s %10s %12s %8s %10s %12s %8s\n' $$mode $${setup:-- - -} $${hold:-- - -}; \
	  done; \
	  echo; \
	  for session in $(FLAT_SESSIONS); do \
	    if [ -s $$session.txt ]; then cat $$session.txt; else echo "flat_timing: no table from $$session.log"; fi; \
	    echo; \
	  done; } > $(FLAT)/summary.txt
	@head -n 4 $(FLAT)/summary.txt
	$(if $(filter 1,$(DEVELOP)),@if [ "$$(sha1sum < $(FLAT_SLICE_DB) | cut -d' ' -f1)" != "$$(head -n 1 $(FLAT_SLICE_VIEWS)/views.inputs | cut -d' ' -f1)" ]; then \
	  echo "flat_timing: note: the top was placed against views of another slice database than $(FLAT_SLICE_DB)" | tee -a $(FLAT)/summary.txt; \
	fi)
	@failed=$$(for session in $(FLAT_SESSIONS); do tail -n 1 $$session.log | grep -q '^flat_timing: PASS' || echo $$session; done | wc -l); \
	if [ $$failed -eq 0 ]; then verdict=PASS; else verdict="FAIL ($$failed of 4 sessions)"; fi; \
	echo "flat_timing: $$verdict" | tee -a $(FLAT)/summary.txt; \
	echo "flat_timing: wrote $(FLAT)/summary.txt"; \
	test $$failed -eq 0
