# RELEASE 1.2 LAYOUT
# The metal-only change on release 1.1's routed database: the spares are
# connected (connect.tcl), the changed nets are routed in a scratch session
# that holds every other net (route.py), their wiring is spliced into the
# connected DEF (splice.py), and the spliced DEF is read into a new database
# (database.tcl). The stock final stage then extracts it and streams the GDS,
# as for an ECO round.
RELEASE_1_2_START ?= build/flow/results/ihp-sg13g2/pn_tracker/eco
RELEASE_1_2_VARIANT = release_1_2
RELEASE_1_2_WORK = build/release_1_2/layout
RELEASE_1_2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pn_tracker/$(RELEASE_1_2_VARIANT)
RELEASE_1_2_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/pn_tracker/$(RELEASE_1_2_VARIANT)
RELEASE_1_2_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/pn_tracker/$(RELEASE_1_2_VARIANT)
RELEASE_1_2_THREADS = 4

# The changed nets are routed on Metal1 to Metal4. A net that loses a pin is
# routed again whole, and the one that reached the interrupt flop
# (_082666_) ran on Metal4 in release 1.1, so Metal4 and Via3 change anyway
# (run r17). Via4 and every layer above stay release 1.1's.
RELEASE_1_2_LAYERS = Metal1-Metal4

RELEASE_1_2_ENV = ECO_START=$(RELEASE_1_2_START)/6_final.odb ECO_OUT=$(RELEASE_1_2_WORK) \
	ECO_SPLICED=$(RELEASE_1_2_RESULTS)/6_1_fill.odb ECO_THREADS=$(RELEASE_1_2_THREADS) \
	ECO_LAYERS=$(RELEASE_1_2_LAYERS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RELEASE_1_2_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(RELEASE_1_2_VARIANT) NUM_CORES=$(RELEASE_1_2_THREADS) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

.PHONY: release-1-2-layout

release-1-2-layout: $(RELEASE_1_2_RESULTS)/6_final.odb

$(RELEASE_1_2_WORK)/1_connected.odb: $(RELEASE_1_2_START)/6_final.odb eco/release_1_2/connect.tcl
	mkdir -p $(RELEASE_1_2_WORK)
	set -o pipefail; $(RELEASE_1_2_ENV) openroad -exit -no_splash -no_init eco/release_1_2/connect.tcl \
		2>&1 | tee $(RELEASE_1_2_WORK)/connect.log

$(RELEASE_1_2_WORK)/2_scratch.def: $(RELEASE_1_2_WORK)/1_connected.odb eco/release_1_2/route.py
	set -o pipefail; $(RELEASE_1_2_ENV) openroad -python -exit -no_splash -no_init eco/release_1_2/route.py \
		2>&1 | tee $(RELEASE_1_2_WORK)/route.log

$(RELEASE_1_2_WORK)/3_spliced.def: $(RELEASE_1_2_WORK)/2_scratch.def eco/release_1_2/splice.py
	$(PYTHON) eco/release_1_2/splice.py --connected $(RELEASE_1_2_WORK)/1_connected.def --scratch $< \
		--changed $(RELEASE_1_2_WORK)/changed_nets.txt --branches $(RELEASE_1_2_WORK)/branch_nets.txt \
		--pin-vias $(RELEASE_1_2_WORK)/pin_vias.txt --out $@.new
	mv $@.new $@
	$(PYTHON) eco/release_1_2/wiring.py --work $(RELEASE_1_2_WORK) | tee $(RELEASE_1_2_WORK)/wiring.txt

$(RELEASE_1_2_RESULTS)/6_final.odb: $(RELEASE_1_2_WORK)/3_spliced.def eco/release_1_2/database.tcl
	mkdir -p $(RELEASE_1_2_RESULTS) $(RELEASE_1_2_LOGS) $(RELEASE_1_2_REPORTS)
	set -o pipefail; $(RELEASE_1_2_ENV) openroad -exit -no_splash -no_init eco/release_1_2/database.tcl \
		2>&1 | tee $(RELEASE_1_2_WORK)/database.log
	cp $(RELEASE_1_2_START)/6_final.sdc $(RELEASE_1_2_RESULTS)/6_1_fill.sdc
	cp $(RELEASE_1_2_START)/6_final.sdc $(RELEASE_1_2_RESULTS)/6_final.sdc
	$(RELEASE_1_2_ORFS) do-6_report do-gds

# PICTURES
# The changed nets and the spares that the change uses, over the whole die and
# over the register area. The window holds every changed net (x 1251 to
# 1603 um, y 1037 to 1510 um in run r17).
RELEASE_1_2_WINDOW = 1200 990 1660 1540
RELEASE_1_2_SPARES = $(shell sed -n 's/^[[:space:]]*\(spare_[0-9]*_[a-z0-9_]*\)[[:space:]].*/\1/p' \
	eco/release_1_2/connect.tcl | sort -u)
RELEASE_1_2_PICTURE = $(or $(PYTHON_EXE),python3) scripts/layout_picture.py \
	--odb $(RELEASE_1_2_RESULTS)/6_final.odb --nets $(RELEASE_1_2_WORK)/changed_nets.txt \
	--cells $(RELEASE_1_2_SPARES)

.PHONY: release-1-2-picture

release-1-2-picture: $(RELEASE_1_2_RESULTS)/6_final.odb
	$(RELEASE_1_2_PICTURE) --out $(RELEASE_1_2_WORK)/changed_nets.png
	$(RELEASE_1_2_PICTURE) --out $(RELEASE_1_2_WORK)/changed_nets_area.png \
		--window $(RELEASE_1_2_WINDOW) --width 1000

# RESYNTHESIS
# The patched RTL through the release's own synthesis script. Its netlist is
# the change's reference for equivalence, which is proved register by register.
RELEASE_1_2_SYNTH_VARIANT = release_1_2_synth
RELEASE_1_2_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/pn_tracker/$(RELEASE_1_2_SYNTH_VARIANT)/1_2_yosys.v

.PHONY: release-1-2-synth

release-1-2-synth: $(RELEASE_1_2_SYNTH)

$(RELEASE_1_2_SYNTH): $(RELEASE_1_2)/source.stamp flow/synth.tcl flow/config.mk
	files="$$(ls $(CURDIR)/$(RELEASE_1_2_SOURCE)/rtl/*.sv | LC_ALL=C sort) \
		$$(ls $(CURDIR)/$(RELEASE_1_2_SOURCE)/rtl/ihp/*.sv | LC_ALL=C sort)"; \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(RELEASE_1_2_SYNTH_VARIANT) NUM_CORES=$(RELEASE_1_2_THREADS) \
		OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
		VERILOG_FILES="$$(echo $$files)" synth

# FILL, MASKS AND VIEWS
# Release 1.1's fill stays on every layer that the change leaves, and metal
# fill is drawn again on the changed metal layers (flow/fill.mk). The mask
# comparison holds every other layer to release 1.1's filled GDS.
RELEASE_1_2_CHANGED_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
RELEASE_1_2_BASE_GDS ?= build/fill/eco/pn_tracker.gds
RELEASE_1_2_FILL = FILL_VARIANT=$(RELEASE_1_2_VARIANT) FILL_CHANGE_LAYERS="$(RELEASE_1_2_CHANGED_LAYERS)" \
	FILL_CHANGE_NETS=$(RELEASE_1_2_WORK)/changed_nets.txt FILL_BASE_GDS=$(RELEASE_1_2_BASE_GDS) \
	FILL_TIMING_CONFIG=$(RELEASE_1_2_CONFIG)
RELEASE_1_2_SIGNOFF = build/signoff/pn_tracker_release_1_2

.PHONY: release-1-2-fill release-1-2-masks release-1-2-views release-1-2-views-commit release-1-2-own-checks

release-1-2-fill: release-1-2-layout
	$(MAKE) fill fill-density fill-timing $(RELEASE_1_2_FILL)

release-1-2-masks: release-1-2-layout
	$(MAKE) fill compare-masks compare-masks-fault $(RELEASE_1_2_FILL)

release-1-2-views: release-1-2-layout
	$(MAKE) views VIEWS_VARIANT=$(RELEASE_1_2_VARIANT) VIEWS_STITCHED=spare_48_core_flop_0 $(RELEASE_1_2_FILL)

release-1-2-views-commit: release-1-2-views
	$(MAKE) views-commit VIEWS_VARIANT=$(RELEASE_1_2_VARIANT) VIEWS_STITCHED=spare_48_core_flop_0 \
		VIEWS_COMMITTED=views/release_1_2 $(RELEASE_1_2_FILL)

# OWN CHECKS
# The same scripts as release 1.1's on the change's netlists, database, fill
# and sign-off run, with their open rows under the prefix release-1-2-.
release-1-2-own-checks:
	$(MAKE) own-checks OWN_RELEASE=release-1-2- OWN_CHECKS_OUT=$(CURDIR)/build/own_checks/release_1_2 \
		OWN_RESULTS=$(RELEASE_1_2_RESULTS) OWN_SIGNOFF=$(CURDIR)/$(RELEASE_1_2_SIGNOFF) \
		SYNTH_NETLIST=$(RELEASE_1_2_SYNTH) SCAN_STITCHED=spare_48_core_flop_0 \
		RESET_BENCH=$(RELEASE_1_2_SOURCE)/tb/reset_xcheck_tb.sv POWER_BENCH=$(RELEASE_1_2_SOURCE)/tb/pn_tracker_tb.sv \
		INSERTION_FILL_ODB=$(CURDIR)/build/fill/$(RELEASE_1_2_VARIANT)/timed/6_final.odb \
		INSERTION_FILL_SPEF=$(CURDIR)/build/signoff/fill_timing_$(RELEASE_1_2_VARIANT)/parasitics/slow_1p08V_125C.spef

# The splice must refuse a scratch DEF in which a changed net lost a pin.
.PHONY: release-1-2-splice-fault

release-1-2-splice-fault: $(RELEASE_1_2_WORK)/2_scratch.def
	sed 's/^\(    - eco_answer_0 ( PIN [a-z_0-9]* )\) ( spare_54_xor2_1 X )/\1/' $< > $(RELEASE_1_2_WORK)/fault_scratch.def
	if $(PYTHON) eco/release_1_2/splice.py --connected $(RELEASE_1_2_WORK)/1_connected.def \
		--scratch $(RELEASE_1_2_WORK)/fault_scratch.def --changed $(RELEASE_1_2_WORK)/changed_nets.txt \
		--branches $(RELEASE_1_2_WORK)/branch_nets.txt --pin-vias $(RELEASE_1_2_WORK)/pin_vias.txt \
		--out $(RELEASE_1_2_WORK)/fault_spliced.def; then \
		echo "release-1-2-splice-fault: FAIL, the splice took a net without its driver"; exit 1; \
	else echo "release-1-2-splice-fault: PASS, the splice refused the damaged DEF"; fi

# RELEASE 1.2 FROM A CLEAN CHECKOUT
# Release 1.1's layout first, as make signoff builds it, whose database is the
# change's start. Release 1.1's checks then run beside the change, and the
# change's density, fill timing, mask comparison and views run side by side
# once its fill is drawn. The sign-off command with --record on release 1.2's
# configuration and its own checks follow, on six threads. Every step after
# the layout runs even when an earlier one fails, so that every miss is listed
# at once.
RELEASE_1_2_CHECK_THREADS = 6

.PHONY: release-1-2 release-1-2-change

release-1-2: run-name gds sky130-synth
	$(MAKE) eco-rounds
	$(MAKE) fill-rounds; \
	status=$$?; \
	$(MAKE) -j 2 signoff-checks release-1-2-change THREADS=$(RELEASE_1_2_CHECK_THREADS) || status=1; \
	exit $$status

release-1-2-change:
	$(MAKE) -j1 release-1-2-source release-1-2-synth release-1-2-layout release-1-2-splice-fault || exit 1; \
	$(MAKE) -j1 fill $(RELEASE_1_2_FILL) || exit 1; \
	status=0; \
	$(MAKE) -j 3 release-1-2-fill release-1-2-masks release-1-2-views || status=1; \
	$(MAKE) -j1 release-1-2-views || exit 1; \
	signoff run $(RELEASE_1_2_CONFIG) --record --out $(RELEASE_1_2_SIGNOFF) -j $(THREADS) || status=1; \
	$(MAKE) -j1 release-1-2-own-checks || status=1; \
	$(MAKE) -j1 release-1-2-picture || status=1; \
	exit $$status
