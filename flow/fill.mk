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

$(FILL_DIR)/pn_tracker.gds: $(FILL_RESULTS)/6_final.gds $(FILL_DIR)/keepout_boxes.txt flow/fill/fill.py
	mkdir -p $(FILL_DIR)
	set -o pipefail; $(FILL_PYTHON) flow/fill/fill.py --gds $< --out $@.new --top pn_tracker \
		--fill-rules $(FILL_RULES) --drc-rules $(FILL_DRC_RULES) --jobs $(FILL_JOBS) \
		--keepout $(FILL_DIR)/keepout_boxes.txt --keepout-um $(FILL_KEEPOUT_UM) 2>&1 | tee $(FILL_DIR)/fill.log
	mv $@.new $@
	sha256sum $@ | tee -a $(FILL_DIR)/fill.log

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

$(FILL_DIR)/keepout_nets.txt: $(FILL_RESULTS)/6_final.odb $(FILL_SPEF) flow/fill/keepout_nets.tcl $(FILL_HELD)
	mkdir -p $(FILL_DIR)
	set -o pipefail; FILL_ODB=$(FILL_RESULTS)/6_final.odb FILL_SPEF=$(FILL_SPEF) FILL_HELD=$(FILL_HELD) \
		FILL_SDC=flow/constraints/pn_tracker_func.sdc FILL_SLACK_NS=$(FILL_SLACK_NS) FILL_OUT=$@.new \
		openroad -threads $(FILL_JOBS) -exit -no_splash -no_init flow/fill/keepout_nets.tcl 2>&1 \
		| tee $(FILL_DIR)/keepout_nets.log
	mv $@.new $@

$(FILL_DIR)/keepout_boxes.txt: $(FILL_DIR)/keepout_nets.txt $(FILL_RESULTS)/6_final.odb flow/fill/keepout_boxes.py
	set -o pipefail; $(FILL_PYTHON) flow/fill/keepout_boxes.py --def $(FILL_RESULTS)/6_final.def \
		--lef $(FILL_LEFS) --nets $< --itf $(FILL_ITF) --keepout-um $(FILL_KEEPOUT_UM) --out $@ 2>&1 | grep -v "^Warning: No mapping" | tee $(FILL_DIR)/keepout_boxes.log

# DENSITY
# Our figures for the table in the integration notes, before and after fill,
# and the kit's own density deck on the filled GDS. The deck exits with 1 when
# a rule is missed, which is accepted only together with its list of rules.
# The deck's windows start at the GDS's lower left corner, but the chip's
# windows fall over the block at any offset, so every window inside the die
# at a 20 um step is held to the same limits, and any miss stops the target.
fill-density: $(FILL_DIR)/density_unfilled.csv $(FILL_DIR)/density_filled.csv $(FILL_DIR)/density_deck/rules.txt \
	$(FILL_DIR)/window_density.csv

$(FILL_DIR)/density_unfilled.csv: $(FILL_RESULTS)/6_final.gds flow/fill/density.py
	mkdir -p $(FILL_DIR)
	$(FILL_PYTHON) flow/fill/density.py --gds $< --top pn_tracker --drc-rules $(FILL_DRC_RULES) --out $@

$(FILL_DIR)/density_filled.csv: $(FILL_DIR)/pn_tracker.gds flow/fill/density.py
	$(FILL_PYTHON) flow/fill/density.py --gds $< --top pn_tracker --drc-rules $(FILL_DRC_RULES) --out $@

$(FILL_DIR)/window_density.csv: $(FILL_DIR)/pn_tracker.gds flow/fill/window_density.py
	set -o pipefail; $(FILL_PYTHON) flow/fill/window_density.py --gds $< --top pn_tracker --drc-rules $(FILL_DRC_RULES) \
		--tile-um 20 --threads $(FILL_JOBS) --out $@.new 2>&1 | tee $(FILL_DIR)/window_density.log
	mv $@.new $@

$(FILL_DIR)/density_deck/rules.txt: $(FILL_DIR)/pn_tracker.gds
	rm -rf $(FILL_DIR)/density_deck
	mkdir -p $(FILL_DIR)/density_deck
	python3 $(FILL_KLAYOUT)/drc/run_drc.py --path=$(abspath $<) --topcell=pn_tracker --density_only \
		--density_thr=2 --run_dir=$(abspath $(FILL_DIR)/density_deck) > $(FILL_DIR)/density_deck/run.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ]; then echo "no rule missed" > $@; \
		elif grep -q "Violated rules are" $(FILL_DIR)/density_deck/run.log; then \
			grep -o "Violated rules are.*" $(FILL_DIR)/density_deck/run.log > $@; \
		else tail -20 $(FILL_DIR)/density_deck/run.log; exit 1; fi
	cat $@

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

.PHONY: fill-timing

fill-timing: $(FILL_TIMED)/6_final.odb
	signoff run signoff/pn_tracker.toml --only timing -D results=$(abspath $(FILL_TIMED)) \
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
