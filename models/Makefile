# Protocol models

BUILD ?= ../build/models
THREADS ?= 4
LIMIT ?= 300

RUN = ./run_model.sh $(BUILD) $(THREADS) $(LIMIT)

# fill.m runs at its own size (four slices) and at these
FILL_PAIR = SLICES=2 RAYS=2 SLOTS=1 NODES=2 WORDS=2 MISS_CREDITS=2
FILL_SLICE = SLICES=1 RAYS=3 SLOTS=2 NODES=3 WORDS=2 MISS_CREDITS=2

# restart.m runs at its own size (two engines, four rays) and at these
RESTART_SLOTS = ENGINES=1 RAYS=2 LEAF_SLOTS=2 LEAVES=3 DRAIN_LIMIT=30
RESTART_FULL = FULL_START=true RAYS=11 LEAF_SLOTS=2 LEAVES=3 DRAIN_LIMIT=38
RESTART_FULL_ONE = FULL_START=true ENGINES=1 RAYS=9 LEAF_SLOTS=2 LEAVES=3 DRAIN_LIMIT=38

.PHONY: model checks counterexamples

model: checks counterexamples

checks:
	@rumur --version
	$(RUN) fill fill_tile pass
	$(RUN) fill fill_pair pass $(FILL_PAIR)
	$(RUN) fill fill_slice pass $(FILL_SLICE)
	$(RUN) restart restart_engines pass
	$(RUN) restart restart_slots pass $(RESTART_SLOTS)
	$(RUN) restart restart_full pass $(RESTART_FULL)
	$(RUN) restart restart_full_one pass $(RESTART_FULL_ONE)

# Each run clears one design rule and must find its counterexample again
counterexamples:
	$(RUN) fill cx_l1_keeps_credits "response credits lost or duplicated" $(FILL_SLICE) L1_DROPS_CREDITS=false
	$(RUN) fill cx_l1_keeps_requests "idle tile with a fetch in flight" $(FILL_SLICE) L1_DROPS_REQUESTS=false
	$(RUN) fill cx_l1_late_from_reset "response credits lost or duplicated" $(FILL_SLICE) L1_LEAVES_RESET_FIRST=false
	$(RUN) fill cx_credit_on_arrival "response without a free buffer entry" $(FILL_SLICE) CREDIT_ON_DRAIN=false
	$(RUN) fill cx_woken_unpinned "woken ray lost its slot before reading it" $(FILL_SLICE) PIN_WOKEN=false
	$(RUN) fill cx_read_unpinned "ray read a slot that does not hold its node" $(FILL_SLICE) PIN_READ=false
	$(RUN) fill cx_no_merge "no two slots of a slice hold one node" $(FILL_SLICE) MERGE_AT_ALLOCATE=false
	$(RUN) restart cx_match_cycle_unpinned "ray read a leaf slot that was taken for another leaf" $(RESTART_FULL) PIN_IN_MATCH_CYCLE=false
	$(RUN) restart cx_fill_starved "fill word waited longer than its bound" $(RESTART_FULL) FILL_TAKES_PORT_AFTER_WAIT=false
	$(RUN) restart cx_miss_waits_in_pipeline "slice did not drain" $(RESTART_FULL) MISS_WAITS_OUTSIDE_PIPELINE=false
	$(RUN) restart cx_woken_leaf_needs_lower "slice did not drain" ENGINES=1 DRAIN_LIMIT=120 WOKEN_LEAF_SKIPS_LOWER=false
	$(RUN) restart cx_restart_no_merge "two slots hold one leaf" $(RESTART_SLOTS) MERGE_AT_ALLOCATE=false
	$(RUN) restart cx_drain_bound "slice did not drain" $(RESTART_FULL) DRAIN_LIMIT=37
