# Release 1.2 layout: a new layout of 1.1's function (the patched copy under
# build/eco1) in flow variant lp, with 1.0's floorplan, pins and grid
LP_VARIANT := lp
LP_RESULTS := $(FLOW_WORK)/results/asap7/prach/$(LP_VARIANT)
LP_LOGS := $(FLOW_WORK)/logs/asap7/prach/$(LP_VARIANT)
LP_REPORTS := $(FLOW_WORK)/reports/asap7/prach/$(LP_VARIANT)
LP_THREADS ?= 8

ORFS_LP = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/lp/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(LP_THREADS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=$(LP_VARIANT) \
       VERILOG_FILES='$(ECO_RTL)'

.PHONY: lp-pins lp-synth lp-place lp-cts lp-grt lp-route

# the pins of 1.1, from its final DEF, which the ECO makes
lp-pins: $(ECO_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/lp/pins_from_def.py $(ECO_RESULTS)/6_final.def > flow/lp/pins.tcl


lp-synth: eco-copy
	$(ORFS_LP) synth

lp-place: lp-synth
	$(ORFS_LP) place

lp-cts: lp-place
	$(ORFS_LP) cts

lp-grt: lp-cts
	$(ORFS_LP) 5_1_grt

lp-route: lp-cts
	$(ORFS_LP) route

# Standard-cell power by group and unit, the clock network, and the leakage at
# SS, of a release's final database with the parasitics and the workload's
# activity of its sign-off run. make power-report-eco reports 1.1 (run r14).
POWER_CONFIG ?= prach_lp
POWER_RESULTS ?= $(LP_RESULTS)
POWER_WORK ?= $(CHECKS)/power_$(POWER_CONFIG)
POWER_LIMITS ?=
POWER_SIGNOFF = build/signoff/$(POWER_CONFIG)

.PHONY: power-report power-report-eco power-check power-check-fault clock-tree-report

power-report:
	rm -rf $(POWER_WORK)
	mkdir -p $(POWER_WORK)
	for corner in TT SS; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_CORNER=$$corner POWER_OUT=$(POWER_WORK) \
	    POWER_ODB=$(POWER_RESULTS)/6_final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/$$corner.spef \
	    POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_SDC=constraints/func.sdc \
	    openroad -no_init -no_splash -exit -threads 4 scripts/power_report.tcl > $(POWER_WORK)/report_$$corner.log 2>&1; \
	  grep -E '^(activity|power|POWER)' $(POWER_WORK)/report_$$corner.log; \
	  grep -q '^power: ' $(POWER_WORK)/report_$$corner.log || exit 1; \
	done
	grep -q '^POWER REPORT DONE' $(POWER_WORK)/report_TT.log
	$(PYTHON_EXE) scripts/power_breakdown.py $(POWER_WORK) $(POWER_RESULTS)/6_final.v $(POWER_RESULTS)/6_final.def \
	  $(POWER_LIMITS) > $(POWER_WORK)/breakdown.txt; \
	status=$$?; cat $(POWER_WORK)/breakdown.txt; exit $$status

power-report-eco:
	$(MAKE) --no-print-directory power-report POWER_CONFIG=prach_eco1 POWER_RESULTS=$(ECO_RESULTS)

# the targets of 1.2
power-check:
	$(MAKE) --no-print-directory power-report POWER_LIMITS='--clock-limit 6.0 --standard-limit 19.2 --leakage-limit 0.905'

# one clock buffer of the report given 2.5 mW of internal power
power-check-fault:
	rm -rf $(CHECKS)/power_fault
	mkdir -p $(CHECKS)/power_fault
	cp $(POWER_WORK)/*.tsv $(CHECKS)/power_fault/
	python3 tests/faults/power_clock_buffer.py $(POWER_WORK)/instances_TT.tsv $(CHECKS)/power_fault/instances_TT.tsv
	$(call expect_failure,$(PYTHON_EXE) scripts/power_breakdown.py $(CHECKS)/power_fault $(POWER_RESULTS)/6_final.v $(POWER_RESULTS)/6_final.def --clock-limit 6.0 --standard-limit 19.2 --leakage-limit 0.905,$(CHECKS)/power_fault/check.log,power_clock_buffer,^POWER FAIL: clock network)

# levels, sinks per leaf and insertion by region at one corner
TREE_CORNER ?= slow
TREE_VARIANT ?= $(LP_VARIANT)
clock-tree-report:
	$(ORFS) run FLOW_VARIANT=$(TREE_VARIANT) RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl \
	  RUN_LOG_NAME_STEM=clock_tree_$(TREE_CORNER) TREE_CORNER=$(TREE_CORNER) \
	  TREE_ODB=$(FLOW_WORK)/results/asap7/prach/$(TREE_VARIANT)/6_final.odb \
	  TREE_SPEF=$(FLOW_WORK)/results/asap7/prach/$(TREE_VARIANT)/6_final.spef > /dev/null
	grep -E '^(level|nets|flip|N:|S:|CLOCK)' $(FLOW_WORK)/logs/asap7/prach/$(TREE_VARIANT)/clock_tree_$(TREE_CORNER).log

# clock trim and sizing recovery on the routed design, then the flow's final
# report and GDS
.PHONY: lp-recover lp-final

export LP_RECOVER_PERCENT ?= 100
export LP_RECOVER_MARGIN_PS ?= 25
export LP_RECOVER_SLEW_PS ?= 240
# the root trim aims 2 ps inside the 10 ps window, for the error of its
# prediction; the layout is judged against the 10 ps afterwards
export LP_INSERTION_TOLERANCE_PS ?= 8
export LP_INSERTION_slow LP_INSERTION_fast
# hold: the goals of 1.2 (1.1's figures), and the first round's margin: the
# goal at FF and 4.8 ps for the reroute and extraction after the round. The
# routed design holds SS well above its goal (lp4: +16.3 ps against +0.7 ps
# at FF), and a margin of 16 ps, which the repair applies at both corners,
# added 1,281 hold cells to lp4's routed design. A layout that still misses
# gets another round with the margin raised by the miss.
export LP_HOLD_GOAL_slow ?= 14.8
export LP_HOLD_GOAL_fast ?= 7.2
export LP_HOLD_MARGIN_PS ?= 12
export LP_HOLD_ROUNDS ?= 2
export LP_HOLD_SETUP_MARGIN_PS ?= 20
# setup repaired in the recovery round: the goal at SS (+16.6 ps) and about
# 3 ps for the reroute
export LP_SETUP_MARGIN_PS ?= 20
lp-recover: $(LP_RESULTS)/6_1_fill.odb

$(LP_RESULTS)/6_1_fill.odb: $(LP_RESULTS)/5_route.odb flow/lp/recover.tcl flow/lp/extract.tcl flow/lp/time_corner.tcl \
    flow/lp/stage_gate.py flow/lp/post_route.sh
	ORFS_LP="$(ORFS_LP)" RESULTS=$(LP_RESULTS) LOGS=$(LP_LOGS) flow/lp/post_route.sh
	test -f $@

# the stage's judge on the timing of the layout that it kept, with a hold goal
# at FF 50 ps above 1.1's
.PHONY: check-stage-gate-lp-fault
check-stage-gate-lp-fault:
	mkdir -p $(LP_CHECKS)
	$(call expect_failure,python3 flow/lp/stage_gate.py $(LP_LOGS)/time_$$(cat $(LP_RESULTS)/6_1_fill.stage)_slow.log $(LP_LOGS)/time_$$(cat $(LP_RESULTS)/6_1_fill.stage)_fast.log --hold-fast 57.2,$(LP_CHECKS)/stage_gate_fault.log,hold goal at FF 50 ps higher,^STAGE FAIL: fast hold)

$(LP_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory lp-route

lp-final: $(LP_RESULTS)/6_final.gds

$(LP_RESULTS)/6_final.gds: $(LP_RESULTS)/6_1_fill.odb
	cp $(LP_RESULTS)/6_1_fill.sdc $(LP_RESULTS)/6_final.sdc
	$(ORFS_LP) do-6_report
	$(ORFS_LP) do-gds

# the flow through global placement, its floorplan check and the early sign-off
.PHONY: ci-flow-lp
ci-flow-lp:
	$(ORFS_LP) 3_3_place_gp
	$(ORFS_LP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_ODB=$(LP_RESULTS)/3_3_place_gp.odb FLOORPLAN_ODB=$(LP_RESULTS)/2_1_floorplan.odb
	signoff run signoff/prach_lp.toml --early $(LP_RESULTS)/3_3_place_gp.odb --out build/signoff/prach_lp.early

# hand-off views of 1.2
LP_VIEWS_DIR := $(FLOW_WORK)/views_$(LP_VARIANT)
.PHONY: lp-views-build

lp-views-build: lp-final
	$(call write_views,$(ORFS_LP),$(LP_VIEWS_DIR))

# branches of the clock tree: buffer loads, net span and the spread of the
# flip-flops under each branch, after the tree step (placement estimate) and
# on the final database at both corners (scripts/clock_branch_report.tcl)
BRANCH_LIMITS = BRANCH_MAX_LOADS=8 BRANCH_MAX_SPAN_UM=60 BRANCH_MAX_SPREAD_PS=30
BRANCH_ODB ?= $(LP_ODB)
BRANCH_SPEF ?= $(LP_SPEF)
BRANCH_LOG ?= clock_branches
BRANCH_CORNERS ?= slow fast
BRANCH_FAULT ?=
.PHONY: check-branches-lp check-branches-lp-cts check-branches-lp-fault
check-branches-lp:
	status=0; \
	for corner in $(BRANCH_CORNERS); do \
	  $(ORFS_LP) run RUN_SCRIPT=$(CURDIR)/scripts/clock_branch_report.tcl RUN_LOG_NAME_STEM=$(BRANCH_LOG)_$$corner \
	    BRANCH_ODB=$(BRANCH_ODB) BRANCH_SPEF=$(BRANCH_SPEF) BRANCH_CORNER=$$corner BRANCH_FAULT=$(BRANCH_FAULT) \
	    $(BRANCH_LIMITS) > /dev/null || status=1; \
	  grep -E '^(flip-flops|branches|CLOCK BRANCH)' $(LP_LOGS)/$(BRANCH_LOG)_$$corner.log || status=1; \
	done; \
	exit $$status

check-branches-lp-cts:
	$(MAKE) --no-print-directory check-branches-lp BRANCH_ODB=$(LP_RESULTS)/4_cts.odb BRANCH_SPEF=placement \
	  BRANCH_CORNERS=slow BRANCH_LOG=clock_branches_cts

# the leaves of the busiest branch but one moved onto the busiest
check-branches-lp-fault:
	mkdir -p $(LP_CHECKS)
	$(call expect_failure,$(MAKE) --no-print-directory check-branches-lp BRANCH_CORNERS=slow BRANCH_FAULT=overload BRANCH_LOG=clock_branches_fault,$(LP_CHECKS)/branches_fault.log,overloaded clock branch,^CLOCK BRANCH FAIL: [^ ]+: [0-9]+ buffer loads)

# the project's own checks on 1.2's database, parasitics, netlist and views,
# each with its planted fault
LP_CHECKS := $(CHECKS)/$(LP_VARIANT)
LP_ODB := $(LP_RESULTS)/6_final.odb
LP_SPEF := $(LP_RESULTS)/6_final.spef
LP_NETLIST := $(LP_RESULTS)/6_final.v
LP_GATES = GATE_DESIGN=designs/prach_lp.json GATE_BENCH=tb

# mean flip-flop insertion of 1.1 (r12) in func, slow and fast corners
LP_INSERTION_slow := 394.8
LP_INSERTION_fast := 258.2

.PHONY: check-reset-x-lp check-reset-x-lp-fault check-scan-lp check-scan-lp-fault check-slvt-lp check-slvt-lp-fault \
  check-clock-skew-lp check-clock-skew-lp-fault check-insertion-lp check-insertion-lp-fault \
  check-running-best-lp check-running-best-lp-fault check-views-lp check-views-lp-fault \
  check-gates-netlist-lp check-gates-netlist-lp-fault check-floorplan-lp check-gates-lp \
  power-check-lp signoff-checks-lp check-branches-lp check-branches-lp-fault check-stage-gate-lp-fault

# the copy under build/eco1 is made by the synthesis of 1.2, and is not made
# again here, so that the checks of 1.1 and 1.2 can run side by side
check-reset-x-lp:
	scripts/reset_xcheck/run.sh --source $(ECO_SRC) --out $(LP_CHECKS)/reset_x

check-reset-x-lp-fault:
	rm -rf $(LP_CHECKS)/reset_x_fault
	mkdir -p $(LP_CHECKS)/reset_x_fault
	cp -r $(ECO_SRC)/rtl $(LP_CHECKS)/reset_x_fault/
	patch -p1 -s --batch --forward -d $(LP_CHECKS)/reset_x_fault -i $(CURDIR)/tests/faults/reset_x_tvalid.patch
	$(call expect_failure,scripts/reset_xcheck/run.sh --source $(LP_CHECKS)/reset_x_fault --out $(LP_CHECKS)/reset_x_fault/out,$(LP_CHECKS)/reset_x_fault/check.log,reset_x_tvalid,m_axis_tvalid [1-9])

check-scan-lp:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(LP_NETLIST)

check-scan-lp-fault:
	$(MAKE) --no-print-directory check-scan-fault SCAN_NETLIST=$(LP_NETLIST) CHECKS=$(LP_CHECKS)

check-slvt-lp:
	$(MAKE) --no-print-directory check-slvt SLVT_ODB=$(LP_ODB)

check-slvt-lp-fault:
	$(MAKE) --no-print-directory check-slvt-fault SLVT_ODB=$(LP_ODB) CHECKS=$(LP_CHECKS)

check-clock-skew-lp:
	$(MAKE) --no-print-directory LOG_VARIANT=$(LP_VARIANT) check-clock-skew SKEW_ODB=$(LP_ODB) SKEW_SPEF=$(LP_SPEF) SKEW_LOG=clock_skew_$(LP_VARIANT)

check-clock-skew-lp-fault:
	$(MAKE) --no-print-directory LOG_VARIANT=$(LP_VARIANT) check-clock-skew-fault SKEW_ODB=$(LP_ODB) SKEW_SPEF=$(LP_SPEF) FAULTS=$(LP_CHECKS)

# the mean insertion in func against 1.1's, within 10 ps at each corner
INSERTION_LOG ?= insertion
check-insertion-lp:
	status=0; \
	for corner in slow fast; do \
	  target=$$(if [ $$corner = slow ]; then echo $(LP_INSERTION_slow); else echo $(LP_INSERTION_fast); fi); \
	  $(ORFS_LP) run RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=$(INSERTION_LOG)_$$corner \
	    SKEW_ODB=$(LP_ODB) SKEW_SPEF=$(LP_SPEF) SKEW_MODE=func SKEW_CORNER=$$corner SKEW_LIMIT_PS=30 \
	    SKEW_INSERTION_PS=$$target SKEW_INSERTION_TOLERANCE_PS=10 > /dev/null || status=1; \
	  grep -E '^(mode|flip-flops|insertion|macros|  |port registers|CLOCK SKEW)' $(LP_LOGS)/$(INSERTION_LOG)_$$corner.log; \
	done; \
	exit $$status

# the insertion check against a target 30 ps above 1.2's own mean at SS
check-insertion-lp-fault:
	mkdir -p $(LP_CHECKS)
	python3 -c "import re; text = open('$(LP_LOGS)/$(INSERTION_LOG)_slow.log').read(); \
	  print(float(re.search(r'^insertion: mean ([0-9.]+)', text, re.M).group(1)) + 30)" > $(LP_CHECKS)/insertion_fault_target
	$(call expect_failure,$(MAKE) --no-print-directory check-insertion-lp INSERTION_LOG=insertion_fault LP_INSERTION_slow=$$(cat $(LP_CHECKS)/insertion_fault_target),$(LP_CHECKS)/insertion_fault.log,insertion target 30 ps above the mean,^CLOCK SKEW FAIL: func slow: mean insertion)

check-running-best-lp:
	$(MAKE) --no-print-directory LOG_VARIANT=$(LP_VARIANT) check-running-best RB_ODB=$(LP_ODB) RB_SPEF=$(LP_SPEF) RB_LOG=running_best_$(LP_VARIANT)

check-running-best-lp-fault:
	$(MAKE) --no-print-directory LOG_VARIANT=$(LP_VARIANT) check-running-best-fault RB_ODB=$(LP_ODB) RB_SPEF=$(LP_SPEF) FAULTS=$(LP_CHECKS)

check-views-lp:
	$(MAKE) --no-print-directory LOG_VARIANT=$(LP_VARIANT) check-views VIEWS_DIR=$(LP_VIEWS_DIR) CHECK_VIEWS_ODB=$(LP_ODB) \
	  CHECK_VIEWS_SPEF=$(LP_SPEF) CHECK_VIEWS_WORK=$(LP_CHECKS)/views VIEWS_LOG=check_views_$(LP_VARIANT)

check-views-lp-fault:
	$(MAKE) --no-print-directory LOG_VARIANT=$(LP_VARIANT) check-views-fault VIEWS_DIR=$(LP_VIEWS_DIR) CHECK_VIEWS_ODB=$(LP_ODB) \
	  CHECK_VIEWS_SPEF=$(LP_SPEF) FAULTS=$(LP_CHECKS)

check-gates-netlist-lp:
	$(LP_GATES) GATE_JOBS=$(GATE_JOBS) scripts/gate_netlist/run.sh $(LP_NETLIST) $(LP_CHECKS)/gate_netlist

check-gates-netlist-lp-fault:
	rm -rf $(LP_CHECKS)/gate_netlist_fault
	mkdir -p $(LP_CHECKS)/gate_netlist_fault
	python3 tests/faults/gate_enable_tie.py $(LP_NETLIST) $(LP_CHECKS)/gate_netlist_fault/noise_tie.v
	$(call expect_failure,$(LP_GATES) GATE_JOBS=$(GATE_JOBS) scripts/gate_netlist/run.sh $(LP_CHECKS)/gate_netlist_fault/noise_tie.v $(LP_CHECKS)/gate_netlist_fault/out ties,$(LP_CHECKS)/gate_netlist_fault/check.log,gate_enable_tie,^error: cycle [0-9]+: noise gate open in the sweep phase)

check-floorplan-lp:
	$(ORFS_LP) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_ODB=$(LP_ODB) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb

power-check-lp:
	$(MAKE) --no-print-directory power-check
	$(MAKE) --no-print-directory power-check-fault

signoff-checks-lp:
	status=0; \
	for check in check-reset-x-lp check-reset-x-lp-fault check-scan-lp check-scan-lp-fault check-slvt-lp check-slvt-lp-fault \
	  check-clock-skew-lp check-clock-skew-lp-fault check-insertion-lp check-insertion-lp-fault check-running-best-lp \
	  check-running-best-lp-fault check-views-lp check-views-lp-fault check-gates-netlist-lp \
	  check-gates-netlist-lp-fault check-floorplan-lp power-check-lp check-branches-lp check-branches-lp-fault \
  check-stage-gate-lp-fault; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	exit $$status

# timing of every mode and corner at one stage of 1.2, for the run records
LP_REPORT_STAGE ?= 6_final
lp-reports:
	for mode in func shift; do for corner in slow fast; do \
	  $(ORFS_LP) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_$(LP_REPORT_STAGE)_$${mode}_$$corner \
	    REPORT_ODB=$(LP_RESULTS)/$(LP_REPORT_STAGE).odb REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_SPEF=$(if $(filter 6_final,$(LP_REPORT_STAGE)),$(LP_RESULTS)/6_final.spef) \
	    REPORT_OUT=$(LP_REPORTS)/$(LP_REPORT_STAGE)_$${mode}_$$corner.rpt > /dev/null || exit 1; \
	  head -3 $(LP_REPORTS)/$(LP_REPORT_STAGE)_$${mode}_$$corner.rpt; \
	done; done

# worst setup and hold slack into and out of the macros, at SS and FF, of a
# variant's final database (lp, or eco1 for 1.1), for the run records
MACRO_VARIANT ?= $(LP_VARIANT)
.PHONY: macro-slack
macro-slack:
	for corner in slow fast; do \
	  $(ORFS_LP) run RUN_SCRIPT=$(CURDIR)/scripts/macro_slack.tcl RUN_LOG_NAME_STEM=macro_slack_$(MACRO_VARIANT)_$$corner \
	    MACRO_CORNER=$$corner MACRO_ODB=$(FLOW_WORK)/results/asap7/prach/$(MACRO_VARIANT)/6_final.odb \
	    MACRO_SPEF=$(FLOW_WORK)/results/asap7/prach/$(MACRO_VARIANT)/6_final.spef > /dev/null || exit 1; \
	  grep -E '^MACRO SLACK' $(LP_LOGS)/macro_slack_$(MACRO_VARIANT)_$$corner.log; \
	done
