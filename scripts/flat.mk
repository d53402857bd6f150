# Flat timing of the assembled unit

FLAT ?= $(BUILD)/flat
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT)/$(mode)_$(corner)))
FLAT_SHOW := { grep --line-buffered -E '^flat_timing:|Error' || true; }
FLAT_TEST := $(FLAT)/test
PORT_BUDGETS := doc/tables/port_budgets.rst

.PHONY: flat-timing port-budgets test-flat-views test-flat-budgets

# Take the final netlists and wires, or with DEVELOP=1 the placed databases
# ESTIMATE=1 adds the wires that placement estimates for each placed level.
# The top's stamp and the slice's database name what the view check compares.
ifeq ($(DEVELOP),1)
FLAT_TOP_DB ?= $(BUILD)/vtu/place.odb
FLAT_SLICE_DB ?= $(BUILD)/vtu_slice/place.odb
FLAT_TOP_STAMP ?= $(BUILD)/vtu/place.inputs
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
FLAT_TOP_STAMP ?= $(BUILD)/vtu/final.inputs
FLAT_SLICE_DB ?= $(BUILD)/vtu_slice/final.odb
endif
FLAT_SLICE_VIEWS ?= $(SLICE_VIEWS)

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

# Settings of one session: $(1) is the mode and corner, as func_slow
flat_settings = MODE=$(firstword $(subst _, ,$(1))) CORNER=$(lastword $(subst _, ,$(1))) DEVELOP=$(DEVELOP) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  TOP_STAMP=$(FLAT_TOP_STAMP) SLICE_DB=$(FLAT_SLICE_DB) SLICE_VIEWS=$(FLAT_SLICE_VIEWS) \
  PERIOD=$(FLAT_PERIOD) HELD_SCAN_ENABLE=$(FLAT_HELD_SCAN_ENABLE)
FLAT_STA := sta -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl

# Time one mode at one corner in a session of its own
# A session that fails still lets the others run, and flat-timing judges all.
$(FLAT)/%.txt: FORCE $(if $(filter 1,$(DEVELOP)),$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)) | $(LIBRARY)
	@mkdir -p $(@D)
	@rm -f $@ $(@:.txt=.ports.tsv)
	@$(call flat_settings,$*) OUT=$(@D) $(FLAT_STA) 2>&1 | tee $(@D)/$*.log | $(FLAT_SHOW) || true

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
	  grep -h -E '^flat_timing: (fail|.*note): .*(views|slice (database|SPEF))' $(addsuffix .log,$(FLAT_SESSIONS)) \
	    | sed -E 's/^flat_timing: ([a-z]+ [a-z]+: )?//' | sort -u; \
	  echo; \
	  for session in $(FLAT_SESSIONS); do \
	    if [ -s $$session.txt ]; then cat $$session.txt; else echo "flat_timing: no table from $$session.log"; fi; \
	    echo; \
	  done; } > $(FLAT)/summary.txt
	@awk 'NF == 0 { blank++ } blank < 2' $(FLAT)/summary.txt
	@failed=$$(for session in $(FLAT_SESSIONS); do grep -v "^flow: openroad " $$session.log | tail -n 1 | grep -q '^flat_timing: PASS' || echo $$session; done | wc -l); \
	if [ $$failed -eq 0 ]; then verdict=PASS; else verdict="FAIL ($$failed of 4 sessions)"; fi; \
	echo "flat_timing: $$verdict" | tee -a $(FLAT)/summary.txt; \
	echo "flat_timing: wrote $(FLAT)/summary.txt"; \
	test $$failed -eq 0

# Write the table of the slice's port budgets from the four sessions' groups
port-budgets:
	tclsh scripts/port_budgets.tcl $(FLAT) $(PORT_BUDGETS)

# Show that the view check fails on stamps of another slice
# The stamps are written here from the files read, so the first case passes
# on any build; each of the others changes one checksum.
test-flat-views:
	@mkdir -p $(FLAT_TEST)/views
	@cd $(FLAT_TEST)/views && rm -f *.inputs *.log
	@sha1sum $(SLICE_LEF) $(SLICE_LIBS) > $(FLAT_TEST)/views/top.inputs
	@sha1sum $(FLAT_SLICE_DB) $(FLAT_SLICE_SPEF) > $(FLAT_TEST)/views/views.inputs
	@awk 'NR == 2 { $$1 = ($$1 ~ /^0/ ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(FLAT_TEST)/views/top.inputs > $(FLAT_TEST)/views/top_other.inputs
	@awk '/\.spef$$/ { $$1 = ($$1 ~ /^0/ ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(FLAT_TEST)/views/views.inputs > $(FLAT_TEST)/views/views_other.inputs
	@touch -r $(FLAT_TOP_NETLIST) $(FLAT_TEST)/views/*.inputs
	@for case in matched:top:views other_views:top_other:views other_slice:top:views_other; do \
	  IFS=: read name top views <<< "$$case"; \
	  if cmp -s $(FLAT_TEST)/views/$$top.inputs $(FLAT_TEST)/views/top.inputs && cmp -s $(FLAT_TEST)/views/$$views.inputs $(FLAT_TEST)/views/views.inputs && [ $$name != matched ]; then \
	    echo "test: the $$name case changed no checksum"; exit 1; \
	  fi; \
	  $(call flat_settings,func_slow) OUT=$(FLAT_TEST)/views ONLY=views TOP_STAMP=$(FLAT_TEST)/views/$$top.inputs \
	    VIEWS_STAMP=$(FLAT_TEST)/views/$$views.inputs $(FLAT_STA) > $(FLAT_TEST)/views/$$name.log 2>&1 && status=0 || status=$$?; \
	  grep -h '^flat_timing: \(fail\|PASS\|FAIL\)' $(FLAT_TEST)/views/$$name.log | sed "s/^/test: $$name: /"; \
	  if [ $$name = matched ]; then \
	    [ $$status -eq 0 ] || { echo "test: the view check failed stamps written from the files read"; exit 1; }; \
	  else \
	    [ $$status -ne 0 ] || { echo "test: the view check passed the $$name case"; exit 1; }; \
	  fi; \
	done
	@grep -q 'fail: the top was built on other slice views' $(FLAT_TEST)/views/other_views.log
	@grep -q 'fail: the slice SPEF read .* is not the one that the views' $(FLAT_TEST)/views/other_slice.log
	@echo "test: the view check rejects a top built on other views and a slice SPEF that its views did not come from"

# Show that the budget check fails where the slice's budgets leave the top too little
# The slice's func constraints are copied with the input budget cut to 200 ps,
# the output budget raised to 1,000 ps (so the slice keeps 141 ps), and the
# -min delays set to 300 ps at the inputs and -300 ps at the outputs. Setup is
# judged at SS and hold at FF, so two sessions run, one after the other.
test-flat-budgets: | $(LIBRARY)
	@mkdir -p $(FLAT_TEST)/budgets/constraints
	@sed -e 's/^\(set_input_delay .*\) -max 695 /\1 -max 200 /' -e 's/^\(set_output_delay .*\) -max 636 /\1 -max 1000 /' \
	  -e 's/^\(set_input_delay .*\) -min 0 /\1 -min 300 /' -e 's/^\(set_output_delay .*\) -min 0 /\1 -min -300 /' \
	  constraints/vtu_slice/func.sdc > $(FLAT_TEST)/budgets/constraints/func.sdc
	@changed=$$(diff constraints/vtu_slice/func.sdc $(FLAT_TEST)/budgets/constraints/func.sdc | grep -c '^>' || true); \
	if [ $$changed -ne 4 ]; then echo "test: the slice's budgets are no longer where the test changes them ($$changed lines)"; exit 1; fi
	@for corner in slow fast; do \
	  session=func_$$corner; \
	  $(call flat_settings,func_slow) CORNER=$$corner OUT=$(FLAT_TEST)/budgets SLICE_CONSTRAINTS=$(FLAT_TEST)/budgets/constraints \
	    $(FLAT_STA) > $(FLAT_TEST)/budgets/$$session.log 2>&1 && status=0 || status=$$?; \
	  [ $$status -ne 0 ] || { echo "test: flat timing passed the changed budgets in $$session"; exit 1; }; \
	  grep -h '^flat_timing: fail: u_slice_nw \(ray_in\|hit_out\):' $(FLAT_TEST)/budgets/$$session.log | sed "s/^/test: $$session: /" || true; \
	done
	@grep -q 'fail: u_slice_nw ray_in: the top side takes .* of the 200 ps input delay budget' $(FLAT_TEST)/budgets/func_slow.log
	@grep -q 'fail: u_slice_nw hit_out: the slice side takes .* of the 141.0 ps left of the cycle' $(FLAT_TEST)/budgets/func_slow.log
	@grep -q "fail: u_slice_nw ray_in: the top side's earliest input changes at .* before 300.0 ps" $(FLAT_TEST)/budgets/func_fast.log
	@grep -q "fail: u_slice_nw hit_out: the slice side's earliest output changes at .* before 308.0 ps" $(FLAT_TEST)/budgets/func_fast.log
	@echo "test: flat timing rejects a top side over the input budget, a slice side over the rest of the cycle, and both sides' hold"
