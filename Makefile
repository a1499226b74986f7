# pn_tracker block: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/pn_tracker.toml
THREADS = 8

.PHONY: all model-test model-bounds model-bounds-fault cases bench mutants compare early ci ci-function ci-flow ci-reference signoff clean

all: place

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q model

model-bounds:
	$(PYTHON) -m pytest -q model/test_cordic_bounds.py

# The bounds test with the angle A[11] of the sweep's table one LSB high
# must fail on the angles against the model and on the bounds.
BOUNDS_FAULT_LOG = build/model/bounds_fault.log

model-bounds-fault:
	mkdir -p build/model
	table=$$(cd model && $(PYTHON) -c 'import pn_tracker_model as m; t = m.cordic_table(16); t[11] += 1; print(",".join(map(str, t)))'); \
	set -o pipefail; \
	if CORDIC_TABLE=$$table $(PYTHON) -m pytest -q model/test_cordic_bounds.py 2>&1 | tee $(BOUNDS_FAULT_LOG); then \
		echo "model-bounds-fault: FAIL, the bounds test passed with A[11] one LSB high"; exit 1; \
	elif ! grep -q "angles differ" $(BOUNDS_FAULT_LOG) || ! grep -q "against the specification's" $(BOUNDS_FAULT_LOG); then \
		echo "model-bounds-fault: FAIL, the bounds test stopped without naming the angles and a band"; exit 1; \
	fi; \
	echo "model-bounds-fault: PASS, the bounds test failed on the angles and on the bounds"

cases:
	$(PYTHON) model/generate_cases.py tests/cases

# BENCH AND SIGN-OFF CHECKS ON SOURCES
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(THREADS)

compare:
	$(PYTHON) scripts/compare_builds.py --out build/compare -j $(THREADS)

include flow/flow.mk
include reference/sky130/sky130.mk
include scripts/own_checks.mk
include flow/eco.mk
include flow/views.mk
include flow/fill.mk
include eco/release_1_2/release_1_2.mk

# SIGNOFF EARLY CHECKS ON THE PLACED DATABASE
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j 4

# CONTINUOUS INTEGRATION
# Three independent groups run side by side: sign-off checks on the sources of both releases, the
# flow through global placement with its early checks, and the sky130 reference with the two-build
# compare.
ci: model-test
	$(MAKE) -j 3 --output-sync=target ci-function ci-flow ci-reference

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 4
	$(MAKE) release-1-2-bench THREADS=4

ci-flow: flow-ci
	$(MAKE) early
	$(MAKE) find-spares-test SPARES_TEST_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

ci-reference: sky130-synth
	$(PYTHON) scripts/compare_builds.py --out build/compare -j 3

# FULL SIGN-OFF
# From a clean checkout to GDS, then post-route ECO rounds, each judged on
# sign-off's own extraction of the database before it, until slack and
# electrical pass, a round gains nothing or ECO_ROUNDS have run. Then the
# fill, which goes into the GDS alone and is timed by sign-off on a copy of
# the database, and the checks of the result: the hand-off views, which
# sign-off compares with the committed ones, the density checks, the sign-off
# command on every group and our own checks. Every check runs even when one
# before it fails, so that every miss is listed at once.
ECO_ROUNDS = 3
ECO_ROUNDS_RECORD = build/signoff/eco_rounds.txt
ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb flow/eco.mk $(wildcard flow/eco/*.tcl flow/eco/*.py) flow/layer_rc.tcl \
	flow/load_split.tcl

.PHONY: eco-rounds signoff-checks

eco-rounds: $(ECO_ROUNDS_RECORD)

$(ECO_ROUNDS_RECORD): $(ECO_INPUTS)
	$(PYTHON) flow/eco/rounds.py --rounds $(ECO_ROUNDS) --threads $(THREADS)

signoff: run-name gds sky130-synth
	$(MAKE) eco-rounds
	$(MAKE) fill-rounds; \
	status=$$?; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

signoff-checks:
	status=0; \
	$(MAKE) -j 2 views fill-density || status=1; \
	$(MAKE) -j1 views || exit 1; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/pn_tracker -j $(THREADS) || status=1; \
	$(MAKE) -j1 own-checks || status=1; \
	exit $$status

# RUN NAME
# A run of make signoff or make release-1-2 is named on its command line
# (RUN=r18), as in the table of runs. The name is kept in the build folder,
# where the hand-off SDCs read it, and is written again only when it changes.
RUN_FILE = $(FLOW_WORK)/run.txt

.PHONY: run-name

run-name:
	if [ -n "$(RUN)" ]; then \
		mkdir -p $(FLOW_WORK); \
		if [ "$$(cat $(RUN_FILE) 2>/dev/null)" != "$(RUN)" ]; then echo "$(RUN)" > $(RUN_FILE); fi; \
	elif [ ! -s $(RUN_FILE) ]; then \
		echo "run-name: name the run on the command line, as in make signoff RUN=r18"; exit 1; \
	fi
	echo "run-name: $$(cat $(RUN_FILE))"

# FILL ROUNDS
# The fill is drawn on the final routing and sign-off times a copy of the
# database that holds it. Where that misses, a round repairs the database
# with the filled extraction and the fill is drawn again (flow/eco/rounds.py).
# The rounds' record holds their verdict, so that a run stopped later picks
# up after them, and a run stopped during them starts them again.
FILL_ROUNDS = 2
FILL_ROUNDS_RECORD = build/signoff/fill_rounds.txt

.PHONY: fill-rounds

fill-rounds: $(FILL_ROUNDS_RECORD)
	awk '/ failing / {failing = $$NF} END {if (failing == "") exit 1; exit failing != 0}' $<

$(FILL_ROUNDS_RECORD): $(ECO_ROUNDS_RECORD)
	rm -f $@
	$(PYTHON) flow/eco/rounds.py --rounds 0 --fill-rounds $(FILL_ROUNDS) --threads $(THREADS) || test -f $@

# VIEWS REPEAT
# A second build of the fill and of the views from the same database must give
# every file with the same bytes as the first.
VIEWS_REPEAT_DIR = build/views/repeat
FILL_REPEAT_DIR = build/fill/repeat

.PHONY: views-repeat

views-repeat: views
	rm -rf $(VIEWS_REPEAT_DIR) $(FILL_REPEAT_DIR)
	$(MAKE) fill FILL_DIR=$(FILL_REPEAT_DIR)
	cmp $(FILL_DIR)/pn_tracker.gds $(FILL_REPEAT_DIR)/pn_tracker.gds
	$(MAKE) views VIEWS_DIR=$(VIEWS_REPEAT_DIR)
	first=$$(sed -n '/^file bytes sha256$$/,$$p' $(VIEWS_DIR)/views.txt); \
	second=$$(sed -n '/^file bytes sha256$$/,$$p' $(VIEWS_REPEAT_DIR)/views.txt); \
	if [ -z "$$first" ] || [ "$$first" != "$$second" ]; then \
		diff <(echo "$$first") <(echo "$$second"); echo "views-repeat: FAIL, the two builds differ"; exit 1; \
	fi; \
	echo "views-repeat: PASS, $$(echo "$$first" | tail -n +2 | wc -l) files with equal sums in both builds"

clean:
	rm -rf build/*
include eco/release_1_2/layout.mk
