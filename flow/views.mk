# HAND-OFF VIEWS
# The views of one layout variant for the chip's top level. VIEWS_RESULTS can
# point at any folder that holds a variant's 6_final files.
VIEWS_VARIANT ?= eco
VIEWS_RESULTS ?= build/flow/results/ihp-sg13g2/pn_tracker/$(VIEWS_VARIANT)
VIEWS_DIR = build/views/$(VIEWS_VARIANT)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_THREADS = 4
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -exit -no_splash -no_init
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SDC = flow/constraints/pn_tracker_func.sdc
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/, \
	pn_tracker.gds pn_tracker.v pn_tracker.pg.v pn_tracker.lef \
	pn_tracker_slow.spef pn_tracker_typ.spef pn_tracker_fast.spef \
	$(foreach corner,$(VIEWS_CORNERS),pn_tracker_$(corner).lib) \
	pn_tracker_func.sdc pn_tracker_shift.sdc pin_order.cfg)

.PHONY: views

# The sessions run one at a time, each on VIEWS_THREADS threads.
.NOTPARALLEL: $(VIEWS_DIR)/views.txt

views: $(VIEWS_DIR)/views.txt
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --odb $(VIEWS_ODB)

$(VIEWS_DIR) $(VIEWS_LOGS):
	mkdir -p $@

# LAYOUT AND NETLISTS
$(VIEWS_DIR)/pn_tracker.gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pn_tracker.v: $(VIEWS_RESULTS)/6_final.v | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pn_tracker.pg.v: $(VIEWS_ODB) flow/views/netlist.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@ \
		$(VIEWS_OPENROAD) flow/views/netlist.tcl 2>&1 | tee $(VIEWS_LOGS)/netlist.log

# ABSTRACT
$(VIEWS_DIR)/pn_tracker.lef: $(VIEWS_ODB) flow/views/abstract.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@ \
		$(VIEWS_OPENROAD) flow/views/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract.log

# PARASITICS
# The platform has a single rules file (rcx_patterns.rules, a link to
# IHP_rcx_patterns.rules) with one nominal model, so one extraction is made and
# copied for the slow and fast corners. The three SPEFs are the same nominal RC,
# and only the cells' corner differs between the timing models. Sign-off times
# the slow corner with maximum RC and the fast one with minimum RC instead.
$(VIEWS_DIR)/pn_tracker_typ.spef: $(VIEWS_ODB) flow/views/extract.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_OUT=$@ \
		$(VIEWS_OPENROAD) flow/views/extract.tcl 2>&1 | tee $(VIEWS_LOGS)/extract.log

$(VIEWS_DIR)/pn_tracker_slow.spef $(VIEWS_DIR)/pn_tracker_fast.spef: $(VIEWS_DIR)/pn_tracker_typ.spef
	cp $< $@

# TIMING MODELS
# Each corner is written in a session of its own. With several corners loaded,
# the fast model gets the slow clock-to-output, which hides hold misses at the top.
$(VIEWS_DIR)/pn_tracker_slow_1p08V_125C.lib: $(VIEWS_DIR)/pn_tracker_slow.spef
$(VIEWS_DIR)/pn_tracker_typ_1p20V_25C.lib: $(VIEWS_DIR)/pn_tracker_typ.spef
$(VIEWS_DIR)/pn_tracker_fast_1p32V_m40C.lib: $(VIEWS_DIR)/pn_tracker_fast.spef

$(VIEWS_DIR)/pn_tracker_%.lib: $(VIEWS_ODB) $(VIEWS_SDC) flow/views/timing_model.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(filter %.spef,$^) \
		VIEWS_SDC=$(VIEWS_SDC) VIEWS_OUT=$@ \
		$(VIEWS_OPENROAD) flow/views/timing_model.tcl 2>&1 | tee $(VIEWS_LOGS)/timing_model_$*.log

# CONSTRAINTS AND PINS
$(VIEWS_DIR)/pn_tracker_%.sdc: flow/constraints/pn_tracker_%.sdc | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pin_order.cfg: flow/pin_order.cfg | $(VIEWS_DIR)
	cp $< $@

# MANIFEST
$(VIEWS_DIR)/views.txt: $(VIEWS_FILES)
	commit=$$(git rev-parse --short HEAD) && \
	{ echo "variant $(VIEWS_VARIANT)"; \
	  echo "results $(VIEWS_RESULTS)"; \
	  echo "commit $$commit"; \
	  echo; \
	  echo "file bytes"; \
	  cd $(VIEWS_DIR) && stat -c "%n %s" $(notdir $(VIEWS_FILES)); } > $@.new
	mv $@.new $@
