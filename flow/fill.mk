# METAL AND FRONT-END FILL
# Fill goes into the GDS alone, after the ECO rounds, in the block's top cell.
# Sign-off holds the rest of the GDS to the database and extracts its
# parasitics from the database, which carries no fill.
FILL_VARIANT ?= eco
FILL_RESULTS ?= build/flow/results/ihp-sg13g2/pn_tracker/$(FILL_VARIANT)
FILL_DIR = build/fill/$(FILL_VARIANT)
FILL_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
FILL_OPENROAD = openroad -threads 1 -exit -no_splash -no_init
FILL_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
FILL_DRC_RULES = $(FILL_KLAYOUT)/drc/rule_decks/sg13g2_tech_default.json

.PHONY: fill fill-density fill-bound

fill: $(FILL_DIR)/pn_tracker.gds

$(FILL_DIR)/pn_tracker.gds: $(FILL_RESULTS)/6_final.gds flow/fill/fill.py
	mkdir -p $(FILL_DIR)
	set -o pipefail; $(FILL_PYTHON) flow/fill/fill.py --gds $< --out $@.new --top pn_tracker \
		--fill-rules $(FILL_RULES) --drc-rules $(FILL_DRC_RULES) 2>&1 | tee $(FILL_DIR)/fill.log
	mv $@.new $@
	sha256sum $@ | tee -a $(FILL_DIR)/fill.log

# DENSITY
# Our figures for the table in the integration notes, before and after fill,
# and the kit's own density deck on the filled GDS. The deck exits with 1 when
# a rule is missed, which is accepted only together with its list of rules.
fill-density: $(FILL_DIR)/density_unfilled.csv $(FILL_DIR)/density_filled.csv $(FILL_DIR)/density_deck/rules.txt

$(FILL_DIR)/density_unfilled.csv: $(FILL_RESULTS)/6_final.gds flow/fill/density.py
	mkdir -p $(FILL_DIR)
	$(FILL_PYTHON) flow/fill/density.py --gds $< --top pn_tracker --drc-rules $(FILL_DRC_RULES) --out $@

$(FILL_DIR)/density_filled.csv: $(FILL_DIR)/pn_tracker.gds flow/fill/density.py
	$(FILL_PYTHON) flow/fill/density.py --gds $< --top pn_tracker --drc-rules $(FILL_DRC_RULES) --out $@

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

# COUPLING BOUND
# The database is extracted as sign-off does it (rules, cut resistances and
# the capacitance factors of the slow and fast corners), once as it is and
# once with the GDS's metal fill added as a grounded special net. Each mode
# is then timed at the slow and fast corners with both SPEFs.
FILL_BOUND = $(FILL_DIR)/bound
FILL_ODB = $(FILL_RESULTS)/6_final.odb
FILL_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_CUT_OHMS = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
FILL_CAP_slow = 1.12
FILL_CAP_fast = 0.88
FILL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FILL_MACRO_CORNER_slow_1p08V_125C = slow_1p08V_125C
FILL_MACRO_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
FILL_BOUND_CORNERS = slow_1p08V_125C fast_1p32V_m40C
fill_rc = $(firstword $(subst _, ,$(1)))

fill-bound: $(foreach mode,func shift,$(foreach corner,$(FILL_BOUND_CORNERS),$(FILL_BOUND)/$(mode)_$(corner).log))
	grep -h "^bound_timing:" $^

$(FILL_BOUND)/fill_boxes.txt: $(FILL_DIR)/pn_tracker.gds flow/fill/fill_boxes.py
	mkdir -p $(FILL_BOUND)
	$(FILL_PYTHON) flow/fill/fill_boxes.py --gds $< --top pn_tracker --out $@

$(FILL_BOUND)/unfilled_typ.spef: $(FILL_ODB) flow/fill/bound_extract.tcl
	mkdir -p $(FILL_BOUND)
	set -o pipefail; FILL_ODB=$(FILL_ODB) FILL_BOXES= FILL_CUT_OHMS="$(FILL_CUT_OHMS)" \
		FILL_RCX_RULES=$(FILL_RCX_RULES) FILL_SPEF=$@ \
		$(FILL_OPENROAD) flow/fill/bound_extract.tcl 2>&1 | tee $(FILL_BOUND)/extract_unfilled.log

$(FILL_BOUND)/filled_typ.spef: $(FILL_ODB) $(FILL_BOUND)/fill_boxes.txt flow/fill/bound_extract.tcl
	set -o pipefail; FILL_ODB=$(FILL_ODB) FILL_BOXES=$(FILL_BOUND)/fill_boxes.txt FILL_CUT_OHMS="$(FILL_CUT_OHMS)" \
		FILL_RCX_RULES=$(FILL_RCX_RULES) FILL_SPEF=$@ \
		$(FILL_OPENROAD) flow/fill/bound_extract.tcl 2>&1 | tee $(FILL_BOUND)/extract_filled.log

# Sign-off's slow and fast SPEFs are the nominal extraction with the
# capacitance unit scaled, so these are made the same way.
$(FILL_BOUND)/%_slow.spef: $(FILL_BOUND)/%_typ.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(FILL_CAP_slow) PF/' $< > $@
	grep -q "^\*C_UNIT $(FILL_CAP_slow) PF$$" $@

$(FILL_BOUND)/%_fast.spef: $(FILL_BOUND)/%_typ.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(FILL_CAP_fast) PF/' $< > $@
	grep -q "^\*C_UNIT $(FILL_CAP_fast) PF$$" $@

define fill_bound_rules
$(FILL_BOUND)/$(1)_$(2).log: $(FILL_BOUND)/unfilled_$(call fill_rc,$(2)).spef $(FILL_BOUND)/filled_$(call fill_rc,$(2)).spef \
		flow/constraints/pn_tracker_$(1).sdc flow/fill/bound_timing.tcl
	mkdir -p $(FILL_BOUND)/$(1)_$(2)
	set -o pipefail; FILL_MODE=$(1) FILL_CORNER=$(2) FILL_ODB=$(FILL_ODB) \
		FILL_LIBS="$(FILL_LIB_DIR)/sg13g2_stdcell_$(2).lib \
		$(FILL_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_$(FILL_MACRO_CORNER_$(2)).lib \
		$(FILL_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(FILL_MACRO_CORNER_$(2)).lib" \
		FILL_SDC=flow/constraints/pn_tracker_$(1).sdc FILL_OUT=$(FILL_BOUND)/$(1)_$(2) \
		FILL_SPEFS="$$(wordlist 1,2,$$^)" \
		$(FILL_OPENROAD) flow/fill/bound_timing.tcl 2>&1 | tee $$@.new
	[ $$$$(grep -c "^bound_timing:" $$@.new) -eq 2 ]
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,$(FILL_BOUND_CORNERS),\
	$(eval $(call fill_bound_rules,$(mode),$(corner)))))
