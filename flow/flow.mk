FLOW_VARIANT ?= base
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pn_tracker/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/pn_tracker/$(FLOW_VARIANT)
FLOW_CORES = 8

# ORFS runs one stage at a time, because its rules are not safe under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)
ODB_PYTHON = openroad -python -exit -no_splash -no_init

.PHONY: synth floorplan place cts route final gds flow-ci check-floorplan place-report \
	layout-picture

synth:
	$(ORFS) synth

# A new configuration or hook invalidates the floorplan stage, which
# ORFS does not track. The hooks of later stages invalidate only their own.
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl flow/load_split.tcl
ROUTE_INPUTS = flow/pre_global_route.tcl flow/post_global_route.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/pin_order.cfg \
	$(filter-out $(CTS_INPUTS) $(ROUTE_INPUTS),$(wildcard flow/*.tcl))

floorplan: synth
	$(ODB_PYTHON) flow/floorplan.py --odb $(FLOW_RESULTS)/1_synth.odb \
		--config flow/config.mk --json $(FLOW_RESULTS)/floorplan.json
	if [ -f $(FLOW_RESULTS)/2_1_floorplan.odb ] && \
		[ -n "$$(find $(FLOORPLAN_INPUTS) -newer $(FLOW_RESULTS)/2_1_floorplan.odb)" ]; then \
		$(ORFS) clean_floorplan; \
	fi
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ODB_PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb \
		--run $(FLOW_RESULTS)

cts: place
	if [ -f $(FLOW_RESULTS)/4_1_cts.odb ] && \
		[ -n "$$(find $(CTS_INPUTS) -newer $(FLOW_RESULTS)/4_1_cts.odb)" ]; then \
		$(ORFS) clean_cts; \
	fi
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish
	$(ODB_PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/6_final.odb \
		--run $(FLOW_RESULTS)

gds: final

flow-ci: floorplan
	$(ORFS) 3_3_place_gp
	$(ODB_PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_3_place_gp.odb \
		--run $(FLOW_RESULTS)

check-floorplan:
	$(ODB_PYTHON) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb \
		--run $(FLOW_RESULTS)

place-report:
	python3 scripts/placement_report.py --odb $(FLOW_RESULTS)/3_place.odb \
		--out $(FLOW_REPORTS)/placement_report.txt

# The picture needs a Python with the klayout module (PYTHON_EXE where set).
# It shows the final database once there is one, else the placed one.
LAYOUT_STAGE ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.odb),final,place)
LAYOUT_ODB = $(FLOW_RESULTS)/$(if $(filter final,$(LAYOUT_STAGE)),6_final,3_place).odb

layout-picture:
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py --odb $(LAYOUT_ODB) \
		--out $(FLOW_WORK)/layout_$(LAYOUT_STAGE).png
