# METAL AND FRONT-END FILL
# Fill goes into the GDS alone, after the ECO rounds, in the block's top cell.
# Sign-off holds the rest of the GDS to the database and extracts its
# parasitics from the database, which carries no fill.
FILL_VARIANT ?= eco
FILL_RESULTS ?= build/flow/results/ihp-sg13g2/pn_tracker/$(FILL_VARIANT)
FILL_DIR = build/fill/$(FILL_VARIANT)
FILL_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
FILL_JOBS ?= 4
FILL_OPENROAD = openroad -threads 1 -exit -no_splash -no_init
FILL_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
FILL_DRC_RULES = $(FILL_KLAYOUT)/drc/rule_decks/sg13g2_tech_default.json

.PHONY: fill fill-density

fill: $(FILL_DIR)/pn_tracker.gds

ifeq ($(FILL_CHANGE_LAYERS),)
$(FILL_DIR)/pn_tracker.gds: $(FILL_RESULTS)/6_final.gds $(FILL_DIR)/keepout_boxes.txt flow/fill/fill.py
	mkdir -p $(FILL_DIR)
	set -o pipefail; $(FILL_PYTHON) flow/fill/fill.py --gds $< --out $@.new --top pn_tracker \
		--fill-rules $(FILL_RULES) --drc-rules $(FILL_DRC_RULES) --jobs $(FILL_JOBS) \
		--keepout $(FILL_DIR)/keepout_boxes.txt --keepout-um $(FILL_KEEPOUT_UM) 2>&1 | tee $(FILL_DIR)/fill.log
	mv $@.new $@
	sha256sum $@ | tee -a $(FILL_DIR)/fill.log
endif

# KEEP-OUT
# Fill keeps FILL_KEEPOUT_UM from the wires of every clock net and of every
# net on a func setup path with less than FILL_SLACK_NS of slack on
# sign-off's slow extraction of the variant without fill. Grounded fill at
# the kit's 0.42 um from a wire took r12's worst setup path from +0.059 to
# -0.303 ns and slowed clock edges past their limit in r13. 1.0 um is the
# first pass's own space to wires; 2.0 um left Metal2 under its global
# minimum on r12, and what the keep-out leaves is repaired by the fill
# rounds. In r14 fill on the layers above and below still cost the kept
# nets 0.1 ns, so the footprints of the least-slack nets are kept clear on
# both neighbours as well (keepout_boxes.py), by twice the oxide between the
# layers.
FILL_KEEPOUT_UM = 1.0
FILL_SLACK_NS = 0.5
FILL_ITF = $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf

# A fill round repairs the nets that the fill slowed, and the next fill must
# keep clear of them again even where the repair took them over the margin,
# so the rounds hold every net that an earlier round kept clear
# (flow/eco/rounds.py).
FILL_HELD = $(wildcard build/fill/keepout_nets_held.txt)
FILL_SOURCE = $(notdir $(realpath $(FILL_RESULTS)))
FILL_SPEF ?= build/signoff/eco_judge_$(FILL_SOURCE)/parasitics/slow_1p08V_125C.spef
FILL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

ifeq ($(FILL_CHANGE_LAYERS),)
$(FILL_DIR)/keepout_nets.txt: $(FILL_RESULTS)/6_final.odb $(FILL_SPEF) flow/fill/keepout_nets.tcl $(FILL_HELD)
	mkdir -p $(FILL_DIR)
	set -o pipefail; FILL_ODB=$(FILL_RESULTS)/6_final.odb FILL_SPEF=$(FILL_SPEF) FILL_HELD=$(FILL_HELD) \
		FILL_SDC=flow/constraints/pn_tracker_func.sdc FILL_SLACK_NS=$(FILL_SLACK_NS) FILL_OUT=$@.new \
		openroad -threads $(FILL_JOBS) -exit -no_splash -no_init flow/fill/keepout_nets.tcl 2>&1 \
		| tee $(FILL_DIR)/keepout_nets.log
	mv $@.new $@
endif

$(FILL_DIR)/keepout_boxes.txt: $(FILL_DIR)/keepout_nets.txt $(FILL_RESULTS)/6_final.odb flow/fill/keepout_boxes.py
	set -o pipefail; $(FILL_PYTHON) flow/fill/keepout_boxes.py --def $(FILL_RESULTS)/6_final.def \
		--lef $(FILL_LEFS) --nets $< --itf $(FILL_ITF) --keepout-um $(FILL_KEEPOUT_UM) --out $@ 2>&1 | grep -v "^Warning: No mapping" | tee $(FILL_DIR)/keepout_boxes.log

# FILL OF A METAL-ONLY CHANGE
# A change made in metal and via layers alone keeps every other mask of the
# release, fill included. With FILL_CHANGE_LAYERS set, make fill draws the
# variant's fill again on the changed metal layers only and copies the
# release's fill from its filled GDS onto every other layer, Activ included.
# The new fill keeps clear of the release's keep-out nets and the changed
# nets (FILL_CHANGE_NETS), both boxed on the change's own wiring. The
# filled GDS is then read by fill-density and fill-timing as usual.
FILL_CHANGE_LAYERS ?=
FILL_CHANGE_NETS ?=
FILL_BASE_GDS ?= build/fill/eco/pn_tracker.gds
FILL_BASE_NETS = $(dir $(FILL_BASE_GDS))keepout_nets.txt
FILL_CHANGE_METALS = $(filter Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1,$(FILL_CHANGE_LAYERS))

ifneq ($(FILL_CHANGE_LAYERS),)
ifeq ($(abspath $(FILL_DIR)/pn_tracker.gds),$(abspath $(FILL_BASE_GDS)))
$(error The change's fill would replace the release's $(FILL_BASE_GDS), so FILL_VARIANT must name the change)
endif
ifeq ($(FILL_CHANGE_METALS),)
$(error FILL_CHANGE_LAYERS names no metal layer that the fill draws)
endif
ifeq ($(wildcard $(FILL_CHANGE_NETS)),)
$(error FILL_CHANGE_NETS must name the file of the changed nets)
endif

$(FILL_DIR)/keepout_nets.txt: $(FILL_BASE_NETS) $(FILL_CHANGE_NETS) $(FILL_RESULTS)/6_final.def flow/fill/change_fill.py
	mkdir -p $(FILL_DIR)
	set -o pipefail; $(FILL_PYTHON) flow/fill/change_fill.py nets --base-nets $(FILL_BASE_NETS) \
		--change-nets $(FILL_CHANGE_NETS) --def $(FILL_RESULTS)/6_final.def --out $@ 2>&1 | tee $(FILL_DIR)/keepout_nets.log

$(FILL_DIR)/pn_tracker.gds: $(FILL_RESULTS)/6_final.gds $(FILL_BASE_GDS) $(FILL_DIR)/keepout_boxes.txt flow/fill/fill.py \
		flow/fill/change_fill.py
	mkdir -p $(FILL_DIR)
	set -o pipefail; { $(FILL_PYTHON) flow/fill/fill.py --gds $< --out $(FILL_DIR)/changed_layers.gds --top pn_tracker \
		--layers $(FILL_CHANGE_METALS) --fill-rules $(FILL_RULES) --drc-rules $(FILL_DRC_RULES) --jobs $(FILL_JOBS) \
		--keepout $(FILL_DIR)/keepout_boxes.txt --keepout-um $(FILL_KEEPOUT_UM) && \
		$(FILL_PYTHON) flow/fill/change_fill.py merge --gds $(FILL_DIR)/changed_layers.gds --base $(FILL_BASE_GDS) \
		--top pn_tracker --layers $(FILL_CHANGE_LAYERS) --keepout $(FILL_DIR)/keepout_boxes.txt \
		--keepout-um $(FILL_KEEPOUT_UM) --out $@.new; } 2>&1 | tee $(FILL_DIR)/fill.log
	rm $(FILL_DIR)/changed_layers.gds
	mv $@.new $@
	sha256sum $@ | tee -a $(FILL_DIR)/fill.log
endif

# DENSITY
# Our figures for the table in the integration notes, before and after fill,
# and the kit's own density deck on the filled GDS. Every density rule of the
# kit must hold on the filled GDS but TM2.c, the global minimum on TopMetal2,
# which the block leaves to the chip's grid and fill. The deck and our table
# of the filled GDS therefore fail on any other missed rule.
# The deck's windows start at the GDS's lower left corner, but the chip's
# windows fall over the block at any offset, so every window inside the die
# at a 20 um step is held to the same limits, and any miss stops the target.
FILL_DENSITY_EXEMPT = --exempt TM2.c

fill-density: $(FILL_DIR)/density_unfilled.csv $(FILL_DIR)/density_filled.csv $(FILL_DIR)/density_deck/rules.txt \
	$(FILL_DIR)/window_density.csv

$(FILL_DIR)/density_unfilled.csv: $(FILL_RESULTS)/6_final.gds flow/fill/density.py
	mkdir -p $(FILL_DIR)
	$(FILL_PYTHON) flow/fill/density.py --gds $< --top pn_tracker --drc-rules $(FILL_DRC_RULES) --out $@

$(FILL_DIR)/density_filled.csv: $(FILL_DIR)/pn_tracker.gds flow/fill/density.py
	$(FILL_PYTHON) flow/fill/density.py --gds $< --top pn_tracker --drc-rules $(FILL_DRC_RULES) \
		--check $(FILL_DENSITY_EXEMPT) --out $@.new
	mv $@.new $@

$(FILL_DIR)/window_density.csv: $(FILL_DIR)/pn_tracker.gds flow/fill/window_density.py
	set -o pipefail; $(FILL_PYTHON) flow/fill/window_density.py --gds $< --top pn_tracker --drc-rules $(FILL_DRC_RULES) \
		--tile-um 20 --threads $(FILL_JOBS) --out $@.new 2>&1 | tee $(FILL_DIR)/window_density.log
	mv $@.new $@

$(FILL_DIR)/density_deck/rules.txt: $(FILL_DIR)/pn_tracker.gds flow/fill/deck_rules.py
	rm -rf $(FILL_DIR)/density_deck
	mkdir -p $(FILL_DIR)/density_deck
	python3 $(FILL_KLAYOUT)/drc/run_drc.py --path=$(abspath $<) --topcell=pn_tracker --density_only \
		--density_thr=2 --run_dir=$(abspath $(FILL_DIR)/density_deck) > $(FILL_DIR)/density_deck/run.log 2>&1; \
		$(PYTHON) flow/fill/deck_rules.py --log $(FILL_DIR)/density_deck/run.log --status $$? \
		$(FILL_DENSITY_EXEMPT) --out $@.new
	mv $@.new $@

# The same checks on the unfilled GDS, which misses the global minimum on
# several layers, must fail: the deck's step, our table and the windows.
FILL_DENSITY_FAULT_DIR = build/fill/density_fault

.PHONY: fill-density-fault

fill-density-fault: $(FILL_RESULTS)/6_final.gds
	rm -rf $(FILL_DENSITY_FAULT_DIR)
	mkdir -p $(FILL_DENSITY_FAULT_DIR)
	cp $< $(FILL_DENSITY_FAULT_DIR)/pn_tracker.gds
	set -o pipefail; for part in "density_filled.csv:density: FAIL [A-Z]" \
		"density_deck/rules.txt:deck_rules: FAIL the deck lists" \
		"window_density.csv:window_density: FAIL [A-Za-z0-9]* [0-9]* windows under"; do \
		file=$${part%%:*}; line=$${part#*:}; \
		if $(MAKE) FILL_DIR=$(FILL_DENSITY_FAULT_DIR) -o $(FILL_DENSITY_FAULT_DIR)/pn_tracker.gds \
			$(FILL_DENSITY_FAULT_DIR)/$$file 2>&1 | tee $(FILL_DENSITY_FAULT_DIR)/$${file%%/*}.log; then \
			echo "fill-density-fault: FAIL, $$file passed on the unfilled GDS"; exit 1; \
		elif ! grep -q "$$line" $(FILL_DENSITY_FAULT_DIR)/$${file%%/*}.log; then \
			echo "fill-density-fault: FAIL, $$file stopped without naming a missed rule"; exit 1; \
		fi; \
	done; \
	echo "fill-density-fault: PASS, every density check failed on the unfilled GDS"

# TIMING WITH THE FILL
# Sign-off extracts the database, which holds no fill, and its extraction
# leaves dbFill shapes out. A copy of the database with the GDS's metal fill
# as a grounded special net (fill_net.tcl) is extracted with the fill, so
# sign-off's own timing groups are run on that copy as well: setup and hold
# in both modes at the slow, typical and fast corners. The copy serves timing
# alone. Its fill wiring is not in the GDS's drawing layers, so the layout
# and deck groups read the database without fill.
FILL_TIMED = $(FILL_DIR)/timed
FILL_TIMING_OUT = build/signoff/fill_timing
FILL_TIMING_THREADS = 4

# A change's timing with its fill goes beside the release's.
ifneq ($(FILL_CHANGE_LAYERS),)
FILL_TIMING_OUT = build/signoff/fill_timing_$(FILL_VARIANT)
endif

.PHONY: fill-timing

FILL_TIMING_CONFIG ?= signoff/pn_tracker.toml

fill-timing: $(FILL_TIMED)/6_final.odb
	signoff run $(FILL_TIMING_CONFIG) --only timing -D results=$(abspath $(FILL_TIMED)) \
		--out $(FILL_TIMING_OUT) -j $(FILL_TIMING_THREADS)

$(FILL_DIR)/fill_boxes.txt: $(FILL_DIR)/pn_tracker.gds flow/fill/fill_boxes.py
	$(FILL_PYTHON) flow/fill/fill_boxes.py --gds $< --top pn_tracker --out $@

$(FILL_TIMED)/6_final.odb: $(FILL_RESULTS)/6_final.odb $(FILL_DIR)/fill_boxes.txt \
		flow/fill/fill_database.tcl flow/fill/fill_net.tcl
	mkdir -p $(FILL_TIMED)
	for file in 6_final.sdc 6_final.v 6_final.gds; do ln -sfn $(abspath $(FILL_RESULTS))/$$file $(FILL_TIMED)/$$file; done
	set -o pipefail; FILL_ODB=$< FILL_BOXES=$(FILL_DIR)/fill_boxes.txt FILL_OUT=$@.new \
		$(FILL_OPENROAD) flow/fill/fill_database.tcl 2>&1 | tee $(FILL_TIMED)/fill_database.log
	mv $@.new $@

# MASK COMPARISON
# Every layer that the change does not use must come out exactly as in the
# release's filled GDS, flattened shape by shape, and every cell must be
# placed where it was, except cells drawn on changed layers alone (the vias).
MASKS_REFERENCE ?= $(FILL_BASE_GDS)
MASKS_CANDIDATE ?= $(FILL_DIR)/pn_tracker.gds
MASKS_CHANGED ?= $(FILL_CHANGE_LAYERS)
MASKS_OUT ?= build/masks/$(FILL_VARIANT)
MASKS_COMPARE = $(FILL_PYTHON) scripts/compare_masks.py --reference $(MASKS_REFERENCE) --top pn_tracker \
	--layer-properties $(FILL_KLAYOUT)/sg13g2.lyp --changed $(MASKS_CHANGED)

.PHONY: compare-masks compare-masks-fault

compare-masks:
	mkdir -p $(MASKS_OUT)
	set -o pipefail; $(MASKS_COMPARE) --candidate $(MASKS_CANDIDATE) 2>&1 | tee $(MASKS_OUT)/compare_masks.log

# The comparison must fail on the release's GDS with one logic cell moved
# by a site, and must name that placement.
MASKS_FAULT_DIR = build/masks/fault

compare-masks-fault:
	mkdir -p $(MASKS_FAULT_DIR)
	set -o pipefail; $(FILL_PYTHON) scripts/compare_masks_fault.py --gds $(MASKS_REFERENCE) --top pn_tracker \
		--lef $(word 2,$(FILL_LEFS)) --out $(MASKS_FAULT_DIR)/pn_tracker.gds | tee $(MASKS_FAULT_DIR)/fault.log
	moved=$$(sed -n 's/^compare_masks_fault: moved //p' $(MASKS_FAULT_DIR)/fault.log); \
	$(MASKS_COMPARE) --candidate $(MASKS_FAULT_DIR)/pn_tracker.gds > $(MASKS_FAULT_DIR)/compare_masks.log 2>&1; \
	status=$$?; \
	tail -3 $(MASKS_FAULT_DIR)/compare_masks.log; \
	if [ $$status -ne 0 ] && [ -n "$$moved" ] && tail -1 $(MASKS_FAULT_DIR)/compare_masks.log | grep -q "^compare-masks: FAIL" \
		&& grep -qF "candidate only: $$moved" $(MASKS_FAULT_DIR)/compare_masks.log; then \
		echo "compare-masks-fault: PASS, the comparison failed and named $$moved"; \
	else echo "compare-masks-fault: FAIL, the comparison missed the moved cell (exit $$status)"; exit 1; fi
