# Release 1.1 layout: the patched copy synthesised for equivalence and for the
# patch's logic, then the ECO on the final database of 1.0
ECO_VARIANT := eco1
ECO_RESULTS := $(FLOW_WORK)/results/asap7/prach/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/prach/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/prach/$(ECO_VARIANT)
ECO_RTL = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(RTL_FILES_10))
RTL_FILES_10 = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS_ECO = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES='$(ECO_RTL)'

.PHONY: eco-synth

eco-synth: eco-copy
	$(ORFS_ECO) synth

# ECO steps on the final database of 1.0, each saved as a database of its own
.PHONY: eco-edit eco-route eco-fill eco-final eco

eco-edit: $(ECO_RESULTS)/eco1_1_edit.odb
eco-route: $(ECO_RESULTS)/eco1_2_route.odb
eco-fill: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/eco1_1_edit.odb: $(FLOW_RESULTS)/6_final.odb eco/eco1_edit.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco1_edit.tcl RUN_LOG_NAME_STEM=eco1_1_edit > /dev/null
	grep -E '^(ECO|\[(WARNING|ERROR))' $(ECO_LOGS)/eco1_1_edit.log
	test -f $@

$(ECO_RESULTS)/eco1_2_route.odb: $(ECO_RESULTS)/eco1_1_edit.odb eco/eco1_route.tcl
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_2_route > /dev/null
	grep -E '^(ECO|\[(WARNING|ERROR))|violation' $(ECO_LOGS)/eco1_2_route.log | tail -20
	test -f $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco1_2_route.odb eco/eco1_fill.tcl
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco1_fill.tcl RUN_LOG_NAME_STEM=eco1_3_fill > /dev/null
	test -f $@

# the flow's final report (extraction) and GDS, run in the ECO's variant
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report
	$(ORFS_ECO) do-gds

# hand-off views of 1.1, from the ECO's final database
ECO_VIEWS_DIR := $(FLOW_WORK)/views_$(ECO_VARIANT)
.PHONY: eco-views-build eco-timing

eco-views-build: eco-final
	$(call write_views,$(ORFS_ECO),$(ECO_VIEWS_DIR))

# worst setup and hold and the detection flag's slack, 1.0 against 1.1, per
# mode and corner
eco-timing:
	status=0; \
	for variant in base $(ECO_VARIANT); do for mode in func shift; do for corner in slow fast; do \
	  results=$(FLOW_WORK)/results/asap7/prach/$$variant; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco1_timing.tcl RUN_LOG_NAME_STEM=eco1_timing_$${variant}_$${mode}_$$corner \
	    ECO_TIMING_ODB=$$results/6_final.odb ECO_TIMING_SPEF=$$results/6_final.spef \
	    ECO_TIMING_MODE=$$mode ECO_TIMING_CORNER=$$corner \
	    ECO_TIMING_OUT=$(ECO_REPORTS)/timing_$${variant}_$${mode}_$$corner.txt > /dev/null || status=1; \
	  printf '%-5s ' $$variant; cat $(ECO_REPORTS)/timing_$${variant}_$${mode}_$$corner.txt || status=1; \
	done; done; done; \
	exit $$status

# the project's own checks on the ECO's database, SPEF, netlist, views and
# patched copy, each with its planted fault
ECO_CHECKS := $(CHECKS)/$(ECO_VARIANT)
ECO_ODB := $(ECO_RESULTS)/6_final.odb
ECO_SPEF := $(ECO_RESULTS)/6_final.spef
ECO_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_GATES = GATE_DESIGN=eco/prach_eco1.json GATE_BENCH=$(ECO_SRC)/tb

.PHONY: check-reset-x-eco check-reset-x-eco-fault check-scan-eco check-scan-eco-fault check-slvt-eco \
  check-slvt-eco-fault check-clock-skew-eco check-clock-skew-eco-fault check-running-best-eco \
  check-running-best-eco-fault check-views-eco check-views-eco-fault check-gates-netlist-eco \
  check-gates-netlist-eco-fault check-floorplan-eco signoff-checks-eco

check-reset-x-eco: eco-copy
	scripts/reset_xcheck/run.sh --source $(ECO_SRC) --out $(ECO_CHECKS)/reset_x

check-reset-x-eco-fault: eco-copy
	rm -rf $(ECO_CHECKS)/reset_x_fault
	mkdir -p $(ECO_CHECKS)/reset_x_fault
	cp -r $(ECO_SRC)/rtl $(ECO_CHECKS)/reset_x_fault/
	patch -p1 -s --batch --forward -d $(ECO_CHECKS)/reset_x_fault -i $(CURDIR)/tests/faults/reset_x_tvalid.patch
	$(call expect_failure,scripts/reset_xcheck/run.sh --source $(ECO_CHECKS)/reset_x_fault --out $(ECO_CHECKS)/reset_x_fault/out,$(ECO_CHECKS)/reset_x_fault/check.log,reset_x_tvalid,m_axis_tvalid [1-9])

check-scan-eco:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_NETLIST)

check-scan-eco-fault:
	$(MAKE) --no-print-directory check-scan-fault SCAN_NETLIST=$(ECO_NETLIST) CHECKS=$(ECO_CHECKS)

check-slvt-eco:
	$(MAKE) --no-print-directory check-slvt SLVT_ODB=$(ECO_ODB)

check-slvt-eco-fault:
	$(MAKE) --no-print-directory check-slvt-fault SLVT_ODB=$(ECO_ODB) CHECKS=$(ECO_CHECKS)

check-clock-skew-eco:
	$(MAKE) --no-print-directory LOG_VARIANT=$(ECO_VARIANT) check-clock-skew SKEW_ODB=$(ECO_ODB) SKEW_SPEF=$(ECO_SPEF) SKEW_LOG=clock_skew_$(ECO_VARIANT)

check-clock-skew-eco-fault:
	$(MAKE) --no-print-directory LOG_VARIANT=$(ECO_VARIANT) check-clock-skew-fault SKEW_ODB=$(ECO_ODB) SKEW_SPEF=$(ECO_SPEF) FAULTS=$(ECO_CHECKS)

check-running-best-eco:
	$(MAKE) --no-print-directory LOG_VARIANT=$(ECO_VARIANT) check-running-best RB_ODB=$(ECO_ODB) RB_SPEF=$(ECO_SPEF) RB_LOG=running_best_$(ECO_VARIANT)

check-running-best-eco-fault:
	$(MAKE) --no-print-directory LOG_VARIANT=$(ECO_VARIANT) check-running-best-fault RB_ODB=$(ECO_ODB) RB_SPEF=$(ECO_SPEF) FAULTS=$(ECO_CHECKS)

check-views-eco:
	$(MAKE) --no-print-directory LOG_VARIANT=$(ECO_VARIANT) check-views VIEWS_DIR=$(ECO_VIEWS_DIR) CHECK_VIEWS_ODB=$(ECO_ODB) \
	  CHECK_VIEWS_SPEF=$(ECO_SPEF) CHECK_VIEWS_WORK=$(ECO_CHECKS)/views VIEWS_LOG=check_views_$(ECO_VARIANT)

check-views-eco-fault:
	$(MAKE) --no-print-directory LOG_VARIANT=$(ECO_VARIANT) check-views-fault VIEWS_DIR=$(ECO_VIEWS_DIR) CHECK_VIEWS_ODB=$(ECO_ODB) \
	  CHECK_VIEWS_SPEF=$(ECO_SPEF) FAULTS=$(ECO_CHECKS)

check-gates-netlist-eco: eco-copy
	$(ECO_GATES) GATE_JOBS=$(GATE_JOBS) scripts/gate_netlist/run.sh $(ECO_NETLIST) $(ECO_CHECKS)/gate_netlist

check-gates-netlist-eco-fault: eco-copy
	rm -rf $(ECO_CHECKS)/gate_netlist_fault
	mkdir -p $(ECO_CHECKS)/gate_netlist_fault
	python3 tests/faults/gate_enable_tie.py $(ECO_NETLIST) $(ECO_CHECKS)/gate_netlist_fault/noise_tie.v
	$(call expect_failure,$(ECO_GATES) GATE_JOBS=$(GATE_JOBS) scripts/gate_netlist/run.sh $(ECO_CHECKS)/gate_netlist_fault/noise_tie.v $(ECO_CHECKS)/gate_netlist_fault/out ties,$(ECO_CHECKS)/gate_netlist_fault/check.log,gate_enable_tie,^error: cycle [0-9]+: noise gate open in the sweep phase)

check-floorplan-eco:
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(ECO_VARIANT) \
	  CHECK_ODB=$(ECO_ODB) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb

signoff-checks-eco:
	status=0; \
	for check in check-reset-x-eco check-reset-x-eco-fault check-scan-eco check-scan-eco-fault check-slvt-eco \
	  check-slvt-eco-fault check-clock-skew-eco check-clock-skew-eco-fault check-running-best-eco \
	  check-running-best-eco-fault check-views-eco check-views-eco-fault check-gates-netlist-eco \
	  check-gates-netlist-eco-fault check-floorplan-eco eco-timing; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	exit $$status

# DRC windows that hold the ECO's cells and rerouted nets, against the windows
# that the sign-off's DRC runs drew (the full run, and --only drc runs with
# other seeds whose folders are named in ECO_DRC_RUNS)
ECO_DRC_RUNS ?= build/signoff/prach_eco1 $(sort $(wildcard build/signoff/eco1-drc-seed*))
ECO_CELL_LEFS = $(subst $(eval) ,$(comma),$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*L_1x_*.lef))
comma := ,
.PHONY: eco-windows

eco-windows:
	$(PYTHON_EXE) eco/eco1_windows.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_CELL_LEFS) \
	  $(addsuffix /drc,$(ECO_DRC_RUNS))
