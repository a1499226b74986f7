# HAND-OFF VIEWS
# The views of one layout variant for the chip's top level. VIEWS_RESULTS can
# point at any folder that holds a variant's 6_final files.
VIEWS_VARIANT ?= eco
VIEWS_RESULTS ?= build/flow/results/ihp-sg13g2/pn_tracker/$(VIEWS_VARIANT)
VIEWS_DIR = build/views/$(VIEWS_VARIANT)
VIEWS_MODEL = $(VIEWS_DIR)/model
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_THREADS = 4
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -exit -no_splash -no_init
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_MODES = func shift
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# the variant's name, and the one that it links to where it is a link
VIEWS_SOURCE = $(notdir $(realpath $(VIEWS_RESULTS)))
VIEWS_STAMP = $(PYTHON) flow/views/stamp.py \
	--variant "$(VIEWS_VARIANT)$(if $(filter-out $(VIEWS_VARIANT),$(VIEWS_SOURCE)), ($(VIEWS_SOURCE)))"
VIEWS_COMMITTED = views

# the short SPEF name of a corner: slow, typ or fast
views_rc = $(firstword $(subst _, ,$(1)))

VIEWS_LIBS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),pn_tracker_$(mode)_$(corner).lib))
VIEWS_SMALL = pn_tracker.lef $(VIEWS_LIBS) \
	pn_tracker_pins.csv pn_tracker_scan.csv
VIEWS_LARGE = pn_tracker.gds pn_tracker.v pn_tracker.pg.v \
	pn_tracker_slow.spef pn_tracker_typ.spef pn_tracker_fast.spef
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,$(VIEWS_LARGE) $(VIEWS_SMALL))

.PHONY: views views-commit check-liberty views-faults

# The sessions run one at a time, each on VIEWS_THREADS threads.
.NOTPARALLEL: views check-liberty views-faults $(VIEWS_DIR)/views.txt

views: $(VIEWS_DIR)/views.txt check-liberty
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --odb $(VIEWS_ODB) --stitched $(VIEWS_STITCHED)

$(VIEWS_DIR) $(VIEWS_MODEL) $(VIEWS_LOGS):
	mkdir -p $@

# LAYOUT AND NETLISTS
# The GDS is the filled one of make fill (flow/fill.mk) on the same variant,
# which adds metal and Activ fill to the flow's 6_final.gds.
# gds_fill.py counts the filler cells and the fill shapes into the manifest
# and needs a Python with the klayout module (PYTHON_EXE).
$(VIEWS_DIR)/pn_tracker.gds: $(VIEWS_RESULTS)/6_final.gds flow/fill/fill.py | $(VIEWS_LOGS)
	$(MAKE) fill FILL_VARIANT=$(VIEWS_VARIANT) FILL_RESULTS=$(VIEWS_RESULTS)
	cp build/fill/$(VIEWS_VARIANT)/pn_tracker.gds $@.new
	$(or $(PYTHON_EXE),$(PYTHON)) flow/views/gds_fill.py --gds $@.new --top pn_tracker \
		--fill-rules $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json | tee $(VIEWS_LOGS)/gds_fill.log
	mv $@.new $@

$(VIEWS_DIR)/pn_tracker.v $(VIEWS_DIR)/pn_tracker.pg.v &: $(VIEWS_ODB) flow/views/netlist.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_LOGICAL=$(VIEWS_DIR)/pn_tracker.v \
		VIEWS_PHYSICAL=$(VIEWS_DIR)/pn_tracker.pg.v \
		$(VIEWS_OPENROAD) flow/views/netlist.tcl 2>&1 | tee $(VIEWS_LOGS)/netlist.log

# ABSTRACT
$(VIEWS_DIR)/pn_tracker.lef: $(VIEWS_ODB) flow/views/abstract.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@.new \
		$(VIEWS_OPENROAD) flow/views/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract.log
	$(VIEWS_STAMP) --generator flow/views/abstract.tcl $@.new
	mv $@.new $@

# PARASITICS
# The platform has one nominal rule set (rcx_patterns.rules). Sign-off times
# the slow corner with maximum and the fast one with minimum RC. Its SPEFs of
# run r10's base variant carry the nominal extraction with the capacitance unit set
# to 1.12 pF (slow) and 0.88 pF (fast) and the resistance unchanged, so the
# slow and fast SPEFs here scale every ground and coupling capacitance of the
# nominal extraction by the same factors (adjust_rc) and keep its resistance.
VIEWS_CAP_slow = 1.12
VIEWS_CAP_typ = 1.0
VIEWS_CAP_fast = 0.88

# write_spef puts the time of writing into *DATE. It is replaced by the Unix
# epoch, in the tool's own format, so that one database gives the same bytes.
VIEWS_SPEF_DATE = 00:00:00 Thursday January 01, 1970

$(VIEWS_DIR)/pn_tracker_%.spef: $(VIEWS_ODB) flow/views/extract.tcl flow/views/spef_date.py | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
		VIEWS_CAP_FACTOR=$(VIEWS_CAP_$*) VIEWS_OUT=$@.new \
		$(VIEWS_OPENROAD) flow/views/extract.tcl 2>&1 | tee $(VIEWS_LOGS)/extract_$*.log
	set -o pipefail; $(PYTHON) flow/views/spef_date.py --date "$(VIEWS_SPEF_DATE)" $@.new | tee -a $(VIEWS_LOGS)/extract_$*.log
	mv $@.new $@

# PARASITICS WITH FILL
# The fill is drawn in the GDS alone. The fill SPEFs are the same extraction
# with the filled GDS's metal fill added to the database as a grounded special
# net (extract.tcl). A grounded shape adds at least as much capacitance as the
# same shape floating, so the plain SPEF is the lower and the fill SPEF the
# upper bound of the fill's effect.
VIEWS_LARGE += pn_tracker_slow_fill.spef pn_tracker_typ_fill.spef pn_tracker_fast_fill.spef

$(VIEWS_MODEL)/fill_boxes.txt: $(VIEWS_DIR)/pn_tracker.gds flow/fill/fill_boxes.py | $(VIEWS_MODEL)
	$(or $(PYTHON_EXE),$(PYTHON)) flow/fill/fill_boxes.py --gds $< --top pn_tracker --out $@

$(VIEWS_DIR)/pn_tracker_%_fill.spef: $(VIEWS_ODB) $(VIEWS_MODEL)/fill_boxes.txt flow/views/extract.tcl flow/fill/fill_net.tcl \
		flow/views/spef_date.py | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
		VIEWS_FILL_BOXES=$(VIEWS_MODEL)/fill_boxes.txt VIEWS_CAP_FACTOR=$(VIEWS_CAP_$*) VIEWS_OUT=$@.new \
		$(VIEWS_OPENROAD) flow/views/extract.tcl 2>&1 | tee $(VIEWS_LOGS)/extract_$*_fill.log
	set -o pipefail; $(PYTHON) flow/views/spef_date.py --date "$(VIEWS_SPEF_DATE)" $@.new | tee -a $(VIEWS_LOGS)/extract_$*_fill.log
	mv $@.new $@

# TIMING MODELS
# write_timing_model counts an input's driving cell into every arc, the clock
# ports' included, and the top adds its own drivers on the pins. It also sets
# the output loads aside, but the parasitics reduced with them stay in force
# and the load is counted again by the output tables. So the models are
# written from a copy of each mode's SDC without set_driving_cell and
# set_load, with the slews that the driving cells give at the pins in the
# signed-off SDC. Each corner is written in a session of its own, because
# with several corners loaded the fast model gets the slow clock-to-output.
#
# The tool sets the SDC's derates aside and writes scalar checks, so it runs
# once for each data slew of the check tables. The same session times every
# arc with the derates (at the signed-off slews, and without load and at each
# load of each output table), and liberty_tables.py moves the arcs to those
# figures. Each corner has a late library (the plain name, read with
# -max) and an early one (_early, read with -min), which differ only in their
# clock-to-output tables.
VIEWS_DATA_SLEWS = 0.0186 0.0966 0.174 0.3294 0.6408 1.263 2.5074
# as the mode's SDC sets them on cells and nets
VIEWS_DERATE_EARLY = 0.95
VIEWS_DERATE_LATE = 1.05
VIEWS_LIBS += $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),pn_tracker_$(mode)_$(corner)_early.lib))

$(VIEWS_MODEL)/pn_tracker_%_model.sdc: flow/constraints/pn_tracker_%.sdc flow/views/model_sdc.py | $(VIEWS_MODEL)
	$(PYTHON) flow/views/model_sdc.py --sdc $< --out $@ --without set_driving_cell set_load

$(VIEWS_MODEL)/pn_tracker_%_boundary.sdc: flow/constraints/pn_tracker_%.sdc flow/views/model_sdc.py | $(VIEWS_MODEL)
	$(PYTHON) flow/views/model_sdc.py --sdc $< --out $@ \
		--without set_driving_cell set_load set_input_delay set_output_delay

# Every session runs once on the plain SPEF and once on the fill SPEF of its
# corner, with the input slews of that SPEF. On each table point both models
# take the greater setup and hold requirement of the two sessions, the late
# model the later and the early model the earlier clock-to-output arrival
# (liberty_tables.py). Hold is checked in the early analysis, and the greater
# hold requirement is its bound.
VIEWS_EXTRACTIONS = plain fill
views_suffix = $(if $(filter fill,$(1)),_fill)
views_spef = $(VIEWS_DIR)/pn_tracker_$(call views_rc,$(1))$(call views_suffix,$(2)).spef

# the written models and derate figures of a mode, corner and extraction, and the tables made from them
views_written = $(VIEWS_MODEL)/written$(call views_suffix,$(3))_$(1)_$(2)
views_slews = $(VIEWS_MODEL)/slews$(call views_suffix,$(3))_$(1)_$(2).tcl
views_boundary = $(VIEWS_MODEL)/boundary$(call views_suffix,$(3))_$(1)_$(2).csv
views_references = $(foreach extraction,$(VIEWS_EXTRACTIONS),$(call views_boundary,$(1),$(2),$(extraction)))
views_slew_models = $(foreach index,$(shell seq 0 $(words $(wordlist 2,99,$(VIEWS_DATA_SLEWS)))),\
	$(call views_written,$(1),$(2),$(3)).lib.slew$(index))
views_tables = $(PYTHON) flow/views/liberty_tables.py $(foreach extraction,$(or $(3),$(VIEWS_EXTRACTIONS)),\
	--extraction $(call views_written,$(1),$(2),$(extraction)).lib $(call views_written,$(1),$(2),$(extraction)).lib.derates \
	$(call views_slew_models,$(1),$(2),$(extraction))) --slews $(VIEWS_DATA_SLEWS) \
	--early-derate $(VIEWS_DERATE_EARLY) --late-derate $(VIEWS_DERATE_LATE) --library pn_tracker_$(1)_$(2)

define views_session_rules
$(call views_slews,$(1),$(2),$(3)): $(VIEWS_ODB) flow/constraints/pn_tracker_$(1).sdc \
		$(call views_spef,$(2),$(3)) flow/views/port_slews.tcl | $(VIEWS_MODEL) $(VIEWS_LOGS)
	set -o pipefail; VIEWS_CORNER=$(2) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call views_spef,$(2),$(3)) \
		VIEWS_SDC=flow/constraints/pn_tracker_$(1).sdc VIEWS_OUT=$$@ \
		$(VIEWS_OPENROAD) flow/views/port_slews.tcl 2>&1 | tee $(VIEWS_LOGS)/port_slews$(call views_suffix,$(3))_$(1)_$(2).log

$(call views_written,$(1),$(2),$(3)).lib: $(VIEWS_ODB) $(VIEWS_MODEL)/pn_tracker_$(1)_model.sdc \
		$(call views_slews,$(1),$(2),$(3)) $(call views_spef,$(2),$(3)) flow/views/timing_model.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call views_spef,$(2),$(3)) \
		VIEWS_SDC=$(VIEWS_MODEL)/pn_tracker_$(1)_model.sdc VIEWS_SLEWS=$(call views_slews,$(1),$(2),$(3)) \
		VIEWS_DATA_SLEWS="$(VIEWS_DATA_SLEWS)" VIEWS_OUT=$$@ \
		$(VIEWS_OPENROAD) flow/views/timing_model.tcl 2>&1 \
		| tee $(VIEWS_LOGS)/timing_model$(call views_suffix,$(3))_$(1)_$(2).log

$(call views_boundary,$(1),$(2),$(3)): $(VIEWS_ODB) $(VIEWS_MODEL)/pn_tracker_$(1)_boundary.sdc \
		$(call views_slews,$(1),$(2),$(3)) $(call views_spef,$(2),$(3)) flow/views/boundary_timing.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call views_spef,$(2),$(3)) \
		VIEWS_SDC=$(VIEWS_MODEL)/pn_tracker_$(1)_boundary.sdc VIEWS_SLEWS=$(call views_slews,$(1),$(2),$(3)) \
		VIEWS_INPUTS="$$(VIEWS_BOUNDARY_INPUTS)" VIEWS_OUTPUTS="$$(VIEWS_BOUNDARY_OUTPUTS)" \
		VIEWS_DATA_SLEWS="$$(VIEWS_BOUNDARY_SLEWS)" VIEWS_LOADS="$$(VIEWS_BOUNDARY_LOADS)" \
		VIEWS_SIGNOFF_LOAD=$$(VIEWS_SIGNOFF_LOAD) \
		VIEWS_OUT=$$@ $(VIEWS_OPENROAD) flow/views/boundary_timing.tcl 2>&1 \
		| tee $(VIEWS_LOGS)/boundary$(call views_suffix,$(3))_$(1)_$(2).log
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach extraction,$(VIEWS_EXTRACTIONS),\
	$(eval $(call views_session_rules,$(mode),$(corner),$(extraction))))))

define views_model_rules
$(VIEWS_DIR)/pn_tracker_$(1)_$(2).lib $(VIEWS_DIR)/pn_tracker_$(1)_$(2)_early.lib &: \
		$(foreach extraction,$(VIEWS_EXTRACTIONS),$(call views_written,$(1),$(2),$(extraction)).lib) \
		flow/views/liberty_tables.py flow/views/liberty_supplies.py | $(VIEWS_LOGS)
	set -o pipefail; $(call views_tables,$(1),$(2)) --late $(VIEWS_DIR)/pn_tracker_$(1)_$(2).lib.new \
		--early $(VIEWS_DIR)/pn_tracker_$(1)_$(2)_early.lib.new | tee $(VIEWS_LOGS)/liberty_tables_$(1)_$(2).log
	for bound in "" _early; do \
		$(PYTHON) flow/views/liberty_supplies.py --lib $(VIEWS_DIR)/pn_tracker_$(1)_$(2)$$$$bound.lib.new \
			--power VDD --ground VSS && \
		$(VIEWS_STAMP) --generator "flow/views/timing_model.tcl, flow/views/liberty_tables.py" \
			$(VIEWS_DIR)/pn_tracker_$(1)_$(2)$$$$bound.lib.new && \
		mv $(VIEWS_DIR)/pn_tracker_$(1)_$(2)$$$$bound.lib.new $(VIEWS_DIR)/pn_tracker_$(1)_$(2)$$$$bound.lib \
		|| exit 1; \
	done
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_model_rules,$(mode),$(corner)))))

# LIBERTY CHECK
# Each model against the derated timing of the routed database, in a session
# of its own for each mode and extraction at the slow and fast corners. The
# late model is held to the later figure of the two extractions, and the
# early clock-to-output to the earlier arrival. The inputs are timed
# at the least and greatest data slew of the tables and at the signed-off
# slews, the outputs with no load, the signed-off 20 fF and the greatest load
# of each driver's table (0.3 pF on sg13g2_buf_1, 0.6 pF on sg13g2_buf_2). A
# figure passes within 10 ps or 1%, whichever is larger (derivation in the
# integration notes).
VIEWS_CORE_CHAINS = 0 1 2 3 4 5 6
VIEWS_BOUNDARY_INPUTS = chan_* clk_core reg_req clk_reg reg_write clk_reg reg_addr* clk_reg reg_wdata* clk_reg \
	$(foreach chain,$(VIEWS_CORE_CHAINS),scan_in[$(chain)] clk_core) scan_in[7] clk_reg
VIEWS_BOUNDARY_OUTPUTS = irq_lock clk_core reg_ack clk_reg reg_rdata* clk_reg \
	$(foreach chain,$(VIEWS_CORE_CHAINS),scan_out[$(chain)] clk_core) scan_out[7] clk_reg
VIEWS_BOUNDARY_SLEWS = $(firstword $(VIEWS_DATA_SLEWS)) $(lastword $(VIEWS_DATA_SLEWS))
VIEWS_BOUNDARY_LOADS = 0 0.020 0.3 0.6
# as the mode's SDC sets it
VIEWS_SIGNOFF_LOAD = 0.020
VIEWS_CHECKED_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEWS_SETS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECKED_CORNERS),\
	--set $(VIEWS_DIR)/pn_tracker_$(mode)_$(corner).lib $(VIEWS_DIR)/pn_tracker_$(mode)_$(corner)_early.lib \
	$(call views_references,$(mode),$(corner))))
VIEWS_CHECK_LIBERTY = $(PYTHON) scripts/check_liberty.py --tolerance-ps 10 --tolerance-pct 1 \
	--inputs "$(VIEWS_BOUNDARY_INPUTS)" --outputs "$(VIEWS_BOUNDARY_OUTPUTS)"

check-liberty: $(filter-out --set,$(VIEWS_SETS)) | $(VIEWS_LOGS)
	set -o pipefail; $(VIEWS_CHECK_LIBERTY) $(VIEWS_SETS) | tee $(VIEWS_LOGS)/check_liberty.log

# A small top with one instance of the block, timed in a plain sta session
# through the func model pair and the kit's cells. It reports chan_a_i[0] and
# irq_lock against the same bounding reference figures and sets no limit of its own.
.PHONY: liberty-top
liberty-top: $(foreach corner,$(VIEWS_CHECKED_CORNERS),$(VIEWS_DIR)/pn_tracker_func_$(corner).lib \
		$(call views_references,func,$(corner))) flow/views/liberty_top.tcl | $(VIEWS_LOGS)
	set -o pipefail; for corner in $(VIEWS_CHECKED_CORNERS); do \
		VIEWS_MODE=func VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
		VIEWS_BOUNDARY="$(call views_references,func,$$corner)" VIEWS_OUT=$(VIEWS_MODEL)/liberty_top.v \
		sta -no_splash -exit flow/views/liberty_top.tcl 2>&1 | tee $(VIEWS_LOGS)/liberty_top_func_$$corner.log \
		|| exit 1; \
	done

# CONSTRAINTS, PINS AND SCAN
# The flow's SDCs place the port budgets with the sign-off helper, which the
# top does not have. The views carry one SDC for each mode and corner, with the
# budgets as numbers. The clock arrivals come from a session that reads the flow's SDC on the routed
# database as sign-off does. Their header names the run that built the layout,
# from the run file in the layout's build folder (make run-name).
VIEWS_RUN_FILE = $(abspath $(VIEWS_RESULTS)/../../../../run.txt)
VIEWS_HELPER = /opt/signoff/sdc.tcl
VIEWS_CONSTRAINTS = $(VIEWS_DIR)/constraints
VIEWS_BUDGETS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),pn_tracker_$(mode)_$(corner).sdc))
VIEWS_SMALL += $(VIEWS_BUDGETS)

$(VIEWS_CONSTRAINTS) $(VIEWS_CONSTRAINTS)/empty:
	mkdir -p $@

$(VIEWS_RUN_FILE):
	@echo "views: $@ is missing; name the run that built the layout with make run-name RUN=NAME"; exit 1

# A session without the sign-off installation. The helper's folder is covered
# by an empty one in a mount namespace of the session's own, and the
# environment is cleared, so that the SDCs can reach nothing outside the views.
VIEWS_STA = $(shell command -v sta)
VIEWS_OPENROAD_BINARY = $(shell command -v openroad)
views_bare = unshare --mount sh -c 'mount --bind $(abspath $(VIEWS_CONSTRAINTS)/empty) $(dir $(VIEWS_HELPER)) && \
	exec env -i PATH=/usr/bin:/bin PDK_ROOT=$(PDK_ROOT) VIEWS_HELPER=$(VIEWS_HELPER) $(1)'

define views_sdc_rules
$(VIEWS_CONSTRAINTS)/offsets_$(1)_$(2).tsv: $(VIEWS_ODB) flow/constraints/pn_tracker_$(1).sdc \
		$(VIEWS_DIR)/pn_tracker_$(call views_rc,$(2)).spef flow/views/sdc_offsets.tcl flow/views/sdc_ports.tcl \
		| $(VIEWS_CONSTRAINTS) $(VIEWS_LOGS)
	set -o pipefail; VIEWS_CORNER=$(2) VIEWS_ODB=$(VIEWS_ODB) \
		VIEWS_SPEF=$(VIEWS_DIR)/pn_tracker_$(call views_rc,$(2)).spef \
		VIEWS_SDC=flow/constraints/pn_tracker_$(1).sdc VIEWS_OUT=$$@ \
		$(VIEWS_OPENROAD) flow/views/sdc_offsets.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_offsets_$(1)_$(2).log

$(VIEWS_CONSTRAINTS)/plain_$(1)_$(2).tsv: $(VIEWS_DIR)/pn_tracker_$(1)_$(2).sdc \
		$(VIEWS_DIR)/pn_tracker.v $(VIEWS_DIR)/pn_tracker_$(call views_rc,$(2)).spef \
		flow/views/sdc_plain.tcl flow/views/sdc_ports.tcl | $(VIEWS_CONSTRAINTS)/empty $(VIEWS_LOGS)
	set -o pipefail; $$(call views_bare,VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
		VIEWS_OUT=$$(abspath $$@) $(VIEWS_STA) -no_init -no_splash -exit $(abspath flow/views/sdc_plain.tcl)) \
		2>&1 | tee $(VIEWS_LOGS)/sdc_plain_$(1)_$(2).log

$(VIEWS_CONSTRAINTS)/database_$(1)_$(2).tsv: $(VIEWS_ODB) \
		$(VIEWS_DIR)/pn_tracker_$(1)_$(2).sdc $(VIEWS_DIR)/pn_tracker_$(call views_rc,$(2)).spef \
		flow/views/sdc_plain.tcl flow/views/sdc_ports.tcl | $(VIEWS_CONSTRAINTS)/empty $(VIEWS_LOGS)
	set -o pipefail; $$(call views_bare,VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
		VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$$(abspath $$@) \
		$(VIEWS_OPENROAD_BINARY) -threads $(VIEWS_THREADS) -exit -no_splash -no_init $(abspath flow/views/sdc_plain.tcl)) \
		2>&1 | tee $(VIEWS_LOGS)/sdc_database_$(1)_$(2).log
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_sdc_rules,$(mode),$(corner)))))

define views_sdc_mode
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pn_tracker_$(1)_$(corner).sdc) &: \
		flow/constraints/pn_tracker_$(1).sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CONSTRAINTS)/offsets_$(1)_$(corner).tsv) \
		flow/views/sdc_numeric.py flow/views/stamp.py $(VIEWS_RUN_FILE) | $(VIEWS_DIR)
	$(PYTHON) flow/views/sdc_numeric.py --sdc flow/constraints/pn_tracker_$(1).sdc --helper $(VIEWS_HELPER) \
		--layout "run $$$$(cat $(VIEWS_RUN_FILE)), layout variant $(VIEWS_SOURCE)" \
		$(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_CONSTRAINTS)/offsets_$(1)_$(corner).tsv \
			$(VIEWS_CONSTRAINTS)/offsets_$(1)_$(corner).tsv.sdc $(VIEWS_DIR)/pn_tracker_$(1)_$(corner).sdc.new)
	$(VIEWS_STAMP) --generator "flow/views/sdc_numeric.py from flow/constraints/pn_tracker_$(1).sdc" \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pn_tracker_$(1)_$(corner).sdc.new)
	for file in $(foreach corner,$(VIEWS_CORNERS),pn_tracker_$(1)_$(corner)); do \
		mv $(VIEWS_DIR)/$$$$file.sdc.new $(VIEWS_DIR)/$$$$file.sdc; done
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_mode,$(mode))))

# SDC CHECK
# Each mode's SDCs, read without the sign-off installation, against the flow's
# SDC with the helper. The views alone must give the same arrival at every
# input and required time at every output, within 1 ps, and the views' SDCs on
# the database every arrival, required time and slack at the ports.
VIEWS_SDC_CASES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	--case $(mode) $(corner) $(VIEWS_CONSTRAINTS)/offsets_$(mode)_$(corner).tsv \
	$(VIEWS_CONSTRAINTS)/plain_$(mode)_$(corner).tsv $(VIEWS_CONSTRAINTS)/database_$(mode)_$(corner).tsv))
VIEWS_CHECK_SDC = $(PYTHON) scripts/check_sdc_views.py --tolerance-ps 1

.PHONY: check-sdc
.NOTPARALLEL: check-sdc

check-sdc: $(filter %.tsv,$(VIEWS_SDC_CASES)) | $(VIEWS_LOGS)
	set -o pipefail; $(VIEWS_CHECK_SDC) --views $(VIEWS_DIR) $(VIEWS_SDC_CASES) | tee $(VIEWS_LOGS)/check_sdc.log

views: check-sdc

$(VIEWS_DIR)/pn_tracker_pins.csv: $(VIEWS_ODB) flow/views/pins.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@.new \
		$(VIEWS_OPENROAD) flow/views/pins.tcl 2>&1 | tee $(VIEWS_LOGS)/pins.log
	$(VIEWS_STAMP) --generator flow/views/pins.tcl $@.new
	mv $@.new $@

VIEWS_STITCHED ?=

$(VIEWS_DIR)/pn_tracker_scan.csv: $(VIEWS_ODB) flow/views/scan_chains.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@.new VIEWS_STITCHED="$(VIEWS_STITCHED)" \
		$(VIEWS_OPENROAD) flow/views/scan_chains.tcl 2>&1 | tee $(VIEWS_LOGS)/scan_chains.log
	$(VIEWS_STAMP) --generator flow/views/scan_chains.tcl $@.new
	mv $@.new $@

# SPARE TABLE
# Every spare cell with its place, clock and input nets, for metal-only
# changes. It must come before the manifest, which lists VIEWS_SMALL.
VIEWS_SMALL += pn_tracker_spares.csv

$(VIEWS_DIR)/pn_tracker_spares.csv: $(VIEWS_ODB) flow/views/spare_table.tcl | $(VIEWS_LOGS)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@.new \
		$(VIEWS_OPENROAD) flow/views/spare_table.tcl 2>&1 | tee $(VIEWS_LOGS)/spare_table.log
	$(VIEWS_STAMP) --generator flow/views/spare_table.tcl $@.new
	mv $@.new $@

# MANIFEST
$(VIEWS_DIR)/views.txt: $(VIEWS_FILES)
	commit=$$(git rev-parse --short HEAD) && \
	{ echo "variant $(VIEWS_VARIANT)"; \
	  echo "results $(VIEWS_RESULTS)"; \
	  echo "commit $$commit"; \
	  grep "^gds fill:" $(VIEWS_LOGS)/gds_fill.log; \
	  echo; \
	  echo "file bytes sha256"; \
	  cd $(VIEWS_DIR) && for file in $(notdir $(VIEWS_FILES)); do \
		echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
	  done; } > $@.new
	mv $@.new $@

# COMMITTED VIEWS
# The small views go into the repository, where sign-off's rebuilt check holds
# them to a fresh build of the eco variant.
views-commit: views
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_SMALL)) $(VIEWS_COMMITTED)/

# FAULT RUNS
# Each check must fail on a damaged copy: a model with one setup arc moved by
# 100 ps, a model whose clock-to-output arc of irq_lock keeps no derate, an
# early model built from the fill extraction alone, a database with one chain
# cut at its 100th flop, and an abstract with a TopMetal2 obstruction.
VIEWS_FAULTS = $(VIEWS_DIR)/faults

# The SDC check must fail on a func SDC that sources the sign-off helper.
VIEWS_SDC_FAULT = $(VIEWS_FAULTS)/sdc
VIEWS_SDC_FAULT_FILES = pn_tracker.v pn_tracker_slow.spef
views-faults: $(VIEWS_CONSTRAINTS)/offsets_func_slow_1p08V_125C.tsv | $(VIEWS_CONSTRAINTS)/empty

views-faults: $(filter-out --set,$(VIEWS_SETS)) $(VIEWS_DIR)/views.txt | $(VIEWS_LOGS)
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/views
	for file in $(notdir $(VIEWS_FILES)) views.txt; do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_FAULTS)/views/; done
	rm $(VIEWS_FAULTS)/views/pn_tracker.lef
	sed 's/^    LAYER TopMetal1 ;$$/    LAYER TopMetal2 ;\n      RECT 0 0 10 10 ;\n&/' $(VIEWS_DIR)/pn_tracker.lef \
		> $(VIEWS_FAULTS)/views/pn_tracker.lef
	$(PYTHON) scripts/check_views.py --views $(VIEWS_FAULTS)/views --odb $(VIEWS_ODB) \
		> $(VIEWS_FAULTS)/check_views.log 2>&1; \
		status=$$?; cat $(VIEWS_FAULTS)/check_views.log; \
		[ $$status -eq 1 ] && grep -q "^FAIL LEF obstructions on .*TopMetal2" $(VIEWS_FAULTS)/check_views.log
	$(PYTHON) flow/views/edit_arc.py --lib $(VIEWS_DIR)/pn_tracker_func_slow_1p08V_125C.lib \
		--out $(VIEWS_FAULTS)/pn_tracker_func_slow_1p08V_125C.lib \
		--pin "chan_a_i[0]" --timing-type setup_rising --table rise_constraint --add-ns 0.1
	$(VIEWS_CHECK_LIBERTY) --set $(VIEWS_FAULTS)/pn_tracker_func_slow_1p08V_125C.lib \
		$(VIEWS_DIR)/pn_tracker_func_slow_1p08V_125C_early.lib \
		$(call views_references,func,slow_1p08V_125C) > $(VIEWS_FAULTS)/check_liberty.log; \
		status=$$?; cat $(VIEWS_FAULTS)/check_liberty.log; \
		[ $$status -eq 1 ] && grep -q "^FAIL .*chan_a_i\[0\] setup" $(VIEWS_FAULTS)/check_liberty.log
	$(call views_tables,func,fast_1p32V_m40C) --without-derate irq_lock \
		--late $(VIEWS_FAULTS)/pn_tracker_func_fast_1p32V_m40C.lib \
		--early $(VIEWS_FAULTS)/pn_tracker_func_fast_1p32V_m40C_early.lib
	$(VIEWS_CHECK_LIBERTY) --set $(VIEWS_FAULTS)/pn_tracker_func_fast_1p32V_m40C.lib \
		$(VIEWS_FAULTS)/pn_tracker_func_fast_1p32V_m40C_early.lib \
		$(call views_references,func,fast_1p32V_m40C) > $(VIEWS_FAULTS)/check_liberty_derate.log; \
		status=$$?; cat $(VIEWS_FAULTS)/check_liberty_derate.log; \
		[ $$status -eq 1 ] && grep -q "^FAIL .*irq_lock clock_to_output" $(VIEWS_FAULTS)/check_liberty_derate.log \
		&& ! grep "^FAIL" $(VIEWS_FAULTS)/check_liberty_derate.log | grep -qv "irq_lock clock_to_output"
	$(call views_tables,func,slow_1p08V_125C,fill) --late $(VIEWS_FAULTS)/fill_only_late.lib \
		--early $(VIEWS_FAULTS)/pn_tracker_func_slow_1p08V_125C_early.lib
	$(VIEWS_CHECK_LIBERTY) --set $(VIEWS_DIR)/pn_tracker_func_slow_1p08V_125C.lib \
		$(VIEWS_FAULTS)/pn_tracker_func_slow_1p08V_125C_early.lib \
		$(call views_references,func,slow_1p08V_125C) > $(VIEWS_FAULTS)/check_liberty_fill.log; \
		status=$$?; cat $(VIEWS_FAULTS)/check_liberty_fill.log; \
		[ $$status -eq 1 ] && grep -q "^FAIL .*clock_to_output .*early at" $(VIEWS_FAULTS)/check_liberty_fill.log \
		&& ! grep "^FAIL" $(VIEWS_FAULTS)/check_liberty_fill.log | grep -q " late at"
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_SCAN=$(VIEWS_DIR)/pn_tracker_scan.csv \
		VIEWS_CHAIN=3 VIEWS_POSITION=100 VIEWS_OUT=$(VIEWS_FAULTS)/chain_cut.odb \
		$(VIEWS_OPENROAD) flow/views/cut_chain.tcl 2>&1 | tee $(VIEWS_FAULTS)/cut_chain.log
	VIEWS_ODB=$(VIEWS_FAULTS)/chain_cut.odb VIEWS_OUT=$(VIEWS_FAULTS)/pn_tracker_scan.csv \
		$(VIEWS_OPENROAD) flow/views/scan_chains.tcl > $(VIEWS_FAULTS)/scan_chains.log 2>&1; \
		status=$$?; tail -4 $(VIEWS_FAULTS)/scan_chains.log; \
		[ $$status -ne 0 ] && grep -q "FAIL chain 3" $(VIEWS_FAULTS)/scan_chains.log
	rm -f $(VIEWS_FAULTS)/chain_cut.odb
	mkdir -p $(VIEWS_SDC_FAULT)
	for file in $(VIEWS_SDC_FAULT_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_SDC_FAULT)/; done
	{ cat $(VIEWS_DIR)/pn_tracker_func_slow_1p08V_125C.sdc; echo "source $(VIEWS_HELPER)"; } \
		> $(VIEWS_SDC_FAULT)/pn_tracker_func_slow_1p08V_125C.sdc
	$(call views_bare,VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C VIEWS_DIR=$(abspath $(VIEWS_SDC_FAULT)) \
		VIEWS_OUT=$(abspath $(VIEWS_SDC_FAULT))/plain_func_slow_1p08V_125C.tsv \
		$(VIEWS_STA) -no_init -no_splash -exit $(abspath flow/views/sdc_plain.tcl)) > $(VIEWS_SDC_FAULT)/sdc_plain.log 2>&1
	$(call views_bare,VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C VIEWS_DIR=$(abspath $(VIEWS_SDC_FAULT)) \
		VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(abspath $(VIEWS_SDC_FAULT))/database_func_slow_1p08V_125C.tsv \
		$(VIEWS_OPENROAD_BINARY) -threads $(VIEWS_THREADS) -exit -no_splash -no_init $(abspath flow/views/sdc_plain.tcl)) \
		> $(VIEWS_SDC_FAULT)/sdc_database.log 2>&1
	$(VIEWS_CHECK_SDC) --views $(VIEWS_SDC_FAULT) --case func slow_1p08V_125C \
		$(VIEWS_CONSTRAINTS)/offsets_func_slow_1p08V_125C.tsv $(VIEWS_SDC_FAULT)/plain_func_slow_1p08V_125C.tsv \
		$(VIEWS_SDC_FAULT)/database_func_slow_1p08V_125C.tsv > $(VIEWS_SDC_FAULT)/check_sdc.log; \
		status=$$?; cat $(VIEWS_SDC_FAULT)/check_sdc.log; \
		[ $$status -eq 1 ] && grep -q "^FAIL .*opened $(VIEWS_HELPER), outside the views" $(VIEWS_SDC_FAULT)/check_sdc.log
	@echo "views-faults: every check failed on its damaged copy, as it must"
