FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

.PHONY: test test-function test-flow test-flow-lp bench mutants cases

# the test command of CI: the function checks, and the flow through global
# placement of 1.0 and of 1.2, run side by side on 4, 8 and 4 threads
test:
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory -j3 test-function test-flow test-flow-lp LP_THREADS=4

test-function:
	signoff run signoff/prach.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function
	$(MAKE) --no-print-directory eco-copy
	signoff run signoff/prach_eco1.toml --only lock,design,bench -j 4 --out build/signoff/ci-eco1
	$(MAKE) --no-print-directory eco-model-test eco-unit eco-case-on-10
	$(MAKE) --no-print-directory check-reset-x check-reset-x-fault
	$(MAKE) --no-print-directory bench-long bench-long-fault

test-flow: ci-flow
	signoff run signoff/prach.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory flow-check-cases
	$(MAKE) --no-print-directory check-scan check-scan-fault SCAN_NETLIST=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-slvt check-slvt-fault SLVT_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

test-flow-lp: ci-flow-lp

bench:
	signoff run signoff/prach.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/prach.toml --only coverage,mutants -j 4 --out build/signoff/mutants

# the bench's stimulus and expected reports, from the reference model
cases:
	python3 model/gen_cases.py

# flow
NUM_CORES := 8
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/prach/base
# the own checks of a release run their tool sessions in its flow variant, so
# that the logs of 1.0 and 1.1 stay apart
LOG_VARIANT ?= base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/prach/$(LOG_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/prach/base

# ORFS stages run one at a time, also under make -j
# the platform overwrites DONT_USE_CELLS, so the list is passed on the command line.
# DFFHQx4 has no scan twin, and the scan flip-flops stay allowed for sizing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFLQ* DFFHQx4_ASAP7*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=$(LOG_VARIANT)

.PHONY: synth floorplan place place-report ci-flow flow-checks flow-check-cases flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	$(PYTHON_EXE) scripts/place_image.py $(FLOW_REPORTS)/3_place.boxes $(FLOW_REPORTS)/3_place.png

# ci runs the flow through global placement and holds that database to the checks
ci-flow:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory flow-checks

flow-checks:
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/$$mode.sdc || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb

# each check must fail on a database or SDC that breaks one of its rules
flow-check-cases:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_cases.tcl RUN_LOG_NAME_STEM=check_cases

flow-clean:
	rm -rf $(FLOW_WORK)

# stages after placement, each from the database of the one before
.PHONY: cts route gds views flow-reports route-image

cts:
	$(ORFS) cts

route:
	$(ORFS) route

gds:
	$(ORFS) finish

# timing of every mode and corner at one stage, for the run records
REPORT_STAGE ?= 6_final
flow-reports:
	for mode in func shift; do for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$${mode}_$$corner \
	    REPORT_ODB=$(FLOW_RESULTS)/$(REPORT_STAGE).odb REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_SPEF=$(if $(filter 6_final,$(REPORT_STAGE)),$(FLOW_RESULTS)/6_final.spef) \
	    REPORT_OUT=$(FLOW_REPORTS)/$(REPORT_STAGE)_$${mode}_$$corner.rpt > /dev/null || exit 1; \
	done; done

route-image:
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final.png

# hand-off views: GDS, abstract LEF, netlist, and per corner the Liberty model
# and SPEF, each corner in a session of its own, and the SDC of each mode.
# make views builds those of release 1.1 from the ECO's database, and
# make views-1.0 those of release 1.0.
VIEWS_DIR ?= $(FLOW_WORK)/views
.PHONY: views-build views-1.0
views: eco-views-build
	$(MAKE) --no-print-directory check-views-eco

views-1.0: views-build
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(VIEWS_DIR)

views-build: gds
	$(call write_views,$(ORFS),$(VIEWS_DIR))

# Each corner's session extracts the parasitics and writes the functional
# model, then a session of its own writes the shift model from the same
# parasitics. Each mode's SDC is written in a session of its own.
define write_views
	for corner in slow fast; do for model in func shift; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$${model}_$$corner \
	    VIEWS_DIR=$(2) VIEW_CORNER=$$corner VIEW_MODEL=$$model > /dev/null || exit 1; \
	done; done
	for mode in func shift; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$mode \
	    VIEWS_DIR=$(2) VIEW_MODE=$$mode > /dev/null || exit 1; \
	done
	ls -l $(2)
endef

# The views against the block: the LEF and netlist against the database, the
# SDC of each mode read back, and each mode's Liberty model at each corner
# against the block timed in a session of its own.
CHECK_VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_VIEWS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECK_VIEWS_WORK ?= $(FAULTS)/views
VIEWS_PARTS ?= layout func shift func_slow func_fast shift_slow shift_fast
VIEWS_LOG ?= check_views

.PHONY: check-views check-views-fault

check-views:
	mkdir -p $(CHECK_VIEWS_WORK)
	status=0; \
	for part in $(VIEWS_PARTS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=$(VIEWS_LOG)_$$part \
	    VIEWS_PART=$$part VIEWS_DIR=$(VIEWS_DIR) CHECK_VIEWS_ODB=$(CHECK_VIEWS_ODB) \
	    CHECK_VIEWS_SPEF=$(CHECK_VIEWS_SPEF) CHECK_VIEWS_WORK=$(CHECK_VIEWS_WORK) > /dev/null || status=1; \
	  grep -E '^(VIEWS|lef|netlist|sdc|mode)' $(FLOW_LOGS)/$(VIEWS_LOG)_$$part.log; \
	done; \
	exit $$status

# one s_axis pin moved to the south edge of the LEF, one setup arc of the slow
# model made 30 ps longer, the fast model written with both corners loaded,
# and the slow shift model written with scan_en held at 0, each in a copy of
# the views
VIEWS_FAULT = $(FAULTS)/views_fault
VIEWS_FAULTS = south_pin slow_setup fast_both_corners shift_scan_en_held
check-views-fault:
	rm -rf $(VIEWS_FAULT)
	for fault in $(VIEWS_FAULTS); do \
	  mkdir -p $(VIEWS_FAULT)/$$fault/views && \
	  ln -s $(abspath $(VIEWS_DIR))/* $(VIEWS_FAULT)/$$fault/views/ || exit 1; \
	done
	rm $(VIEWS_FAULT)/south_pin/views/prach.lef $(VIEWS_FAULT)/slow_setup/views/prach_slow.lib \
	  $(VIEWS_FAULT)/fast_both_corners/views/prach_fast.lib $(VIEWS_FAULT)/shift_scan_en_held/views/prach_shift_slow.lib
	python3 tests/faults/views_break.py south-pin $(VIEWS_DIR)/prach.lef $(VIEWS_FAULT)/south_pin/views/prach.lef
	python3 tests/faults/views_break.py slow-setup $(VIEWS_DIR)/prach_slow.lib $(VIEWS_FAULT)/slow_setup/views/prach_slow.lib
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/views_both_corners.tcl RUN_LOG_NAME_STEM=views_fault_both_corners \
	  VIEWS_DIR=$(VIEWS_DIR) FAULT_LIB_OUT=$(VIEWS_FAULT)/fast_both_corners/views/prach_fast.lib > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/views_scan_en_held.tcl RUN_LOG_NAME_STEM=views_fault_scan_en_held \
	  VIEWS_DIR=$(VIEWS_DIR) FAULT_LIB_OUT=$(VIEWS_FAULT)/shift_scan_en_held/views/prach_shift_slow.lib > /dev/null
	$(call expect_failure,$(MAKE) --no-print-directory check-views VIEWS_PARTS=layout VIEWS_LOG=check_views_south_pin VIEWS_DIR=$(VIEWS_FAULT)/south_pin/views CHECK_VIEWS_WORK=$(VIEWS_FAULT)/south_pin,$(VIEWS_FAULT)/south_pin/check.log,views_break south-pin,^VIEWS FAIL: layout: signal pin s_axis_tdata\[0\] lies on the south edge)
	$(call expect_failure,$(MAKE) --no-print-directory check-views VIEWS_PARTS=func_slow VIEWS_LOG=check_views_slow_setup VIEWS_DIR=$(VIEWS_FAULT)/slow_setup/views CHECK_VIEWS_WORK=$(VIEWS_FAULT)/slow_setup,$(VIEWS_FAULT)/slow_setup/check.log,views_break slow-setup,^VIEWS FAIL: func_slow: s_axis_tvalid setup rise: model \+30\.[0-9] ps)
	$(call expect_failure,$(MAKE) --no-print-directory check-views VIEWS_PARTS=func_fast VIEWS_LOG=check_views_fast_both_corners VIEWS_DIR=$(VIEWS_FAULT)/fast_both_corners/views CHECK_VIEWS_WORK=$(VIEWS_FAULT)/fast_both_corners,$(VIEWS_FAULT)/fast_both_corners/check.log,views_both_corners,^VIEWS FAIL: func_fast: m_axis_[a-z]+(\[[0-9]+\])? clock-to-output (rise|fall): model [-+][0-9]+)
	$(call expect_failure,$(MAKE) --no-print-directory check-views VIEWS_PARTS=shift_slow VIEWS_LOG=check_views_scan_en_held VIEWS_DIR=$(VIEWS_FAULT)/shift_scan_en_held/views CHECK_VIEWS_WORK=$(VIEWS_FAULT)/shift_scan_en_held,$(VIEWS_FAULT)/shift_scan_en_held/check.log,views_scan_en_held,^VIEWS FAIL: shift_slow: scan_en (setup|hold) (rise|fall): slack [-+0-9.e]+ in the block. none with the model)

# routed clock tree and the running-best register, each with its planted fault
SKEW_ODB ?= $(FLOW_RESULTS)/6_final.odb
SKEW_SPEF ?= $(FLOW_RESULTS)/6_final.spef
RB_ODB ?= $(FLOW_RESULTS)/6_final.odb
RB_SPEF ?= $(FLOW_RESULTS)/6_final.spef
RB_SDCS ?= constraints/func.sdc constraints/shift.sdc
SKEW_LOG ?= clock_skew
RB_LOG ?= running_best
FAULTS := $(CURDIR)/build/checks

.PHONY: check-clock-skew check-clock-skew-fault check-running-best check-running-best-fault

# Port registers must lie within 30 ps of the mean in func. In shift, scan_en
# reaches every flip-flop, and its budget is 5% of the 5 ns period (250 ps).
check-clock-skew:
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  limit=$$(if [ $$mode = func ]; then echo 30; else echo 250; fi); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=$(SKEW_LOG)_$${mode}_$$corner \
	    SKEW_ODB=$(SKEW_ODB) SKEW_SPEF=$(SKEW_SPEF) SKEW_MODE=$$mode SKEW_CORNER=$$corner SKEW_LIMIT_PS=$$limit \
	    > /dev/null || status=1; \
	  grep -E '^(mode|flip-flops|macros|  |port registers|CLOCK SKEW)' $(FLOW_LOGS)/$(SKEW_LOG)_$${mode}_$$corner.log; \
	done; done; \
	exit $$status

check-clock-skew-fault:
	rm -rf $(FAULTS)/clock_skew_fault
	mkdir -p $(FAULTS)/clock_skew_fault
	FAULT_ODB_IN=$(SKEW_ODB) FAULT_ODB_OUT=$(FAULTS)/clock_skew_fault/prach.odb \
	  openroad -exit -no_init -no_splash -threads 3 tests/faults/clock_skew_early_register.tcl > $(FAULTS)/clock_skew_fault/build.log
	$(call expect_failure,$(MAKE) --no-print-directory check-clock-skew SKEW_ODB=$(FAULTS)/clock_skew_fault/prach.odb SKEW_LOG=clock_skew_fault,$(FAULTS)/clock_skew_fault/check.log,clock_skew_early_register,^CLOCK SKEW FAIL: .*port registers lie beyond)

check-running-best:
	status=0; \
	for sdc in $(RB_SDCS); do \
	  log=$(RB_LOG)_$$(basename $$sdc .sdc); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/running_best.tcl RUN_LOG_NAME_STEM=$$log \
	    RB_ODB=$(RB_ODB) RB_SPEF=$(RB_SPEF) RB_SDC=$$sdc > /dev/null || status=1; \
	  grep -E '^(running-best|RUNNING BEST|Startpoint|Endpoint|u_select|  *slack|  *data arrival|  *data required)' $(FLOW_LOGS)/$$log.log; \
	done; \
	exit $$status

check-running-best-fault:
	rm -rf $(FAULTS)/running_best_fault
	mkdir -p $(FAULTS)/running_best_fault/constraints
	cp constraints/func.sdc $(FAULTS)/running_best_fault/constraints/
	patch -p1 -s --batch --forward -d $(FAULTS)/running_best_fault -i $(CURDIR)/tests/faults/running_best_multicycle.patch
	$(call expect_failure,$(MAKE) --no-print-directory check-running-best RB_SDCS=$(FAULTS)/running_best_fault/constraints/func.sdc RB_LOG=running_best_fault,$(FAULTS)/running_best_fault/check.log,running_best_multicycle,^RUNNING BEST FAIL: .*covers paths of the running-best register)

# Sign-off from a clean checkout of the three releases. It takes hours. The
# layouts of 1.0 and 1.2 run side by side to global routing, and the whole-
# block detailed routes (about 24 GB each) one at a time: 1.0's, then the ECO
# of 1.1 right after it, so that the sign-offs of 1.0 and 1.1 (one after the
# other) overlap the route and the stage after routing of 1.2. 1.2's frozen
# table reads 1.1's final database, which is then built. 1.2 is signed off
# last.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.0-1.1 signoff-checks grt-1.0
signoff:
	$(MAKE) --no-print-directory -j2 grt-1.0 lp-grt
	$(MAKE) --no-print-directory views-build
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-views-build
	$(MAKE) --no-print-directory -k -j2 signoff-1.0-1.1 lp-views-build GATE_JOBS=6; \
	first=$$?; \
	$(MAKE) --no-print-directory signoff-1.2 GATE_JOBS=6; \
	second=$$?; \
	test $$first = 0 && test $$second = 0

grt-1.0:
	$(ORFS) 5_1_grt

signoff-1.0-1.1:
	$(MAKE) --no-print-directory signoff-1.0; \
	first=$$?; \
	$(MAKE) --no-print-directory signoff-1.1; \
	second=$$?; \
	test $$first = 0 && test $$second = 0

signoff-1.0:
	signoff run signoff/prach.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	status=$$?; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	echo "release 1.0 sign-off and own checks: exit status $$status"; \
	exit $$status

signoff-1.1:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-views-build
	signoff run signoff/prach_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	status=$$?; \
	$(MAKE) --no-print-directory signoff-checks-eco || status=1; \
	echo "release 1.1 sign-off and own checks: exit status $$status"; \
	exit $$status

signoff-1.2:
	$(MAKE) --no-print-directory lp-views-build
	signoff run signoff/prach_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	status=$$?; \
	$(MAKE) --no-print-directory signoff-checks-lp || status=1; \
	echo "release 1.2 sign-off and own checks: exit status $$status"; \
	exit $$status

signoff-checks:
	status=0; \
	for check in check-reset-x check-scan check-slvt check-clock-skew check-running-best check-views check-views-fault check-gates-netlist check-gates-netlist-fault; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_ODB=$(FLOW_RESULTS)/6_final.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb || status=1; \
	exit $$status

# own sign-off checks: reset X, scan shift and SLVT share, each with its planted fault
CHECKS := build/checks
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SLVT_ODB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: check-reset-x check-reset-x-fault check-scan check-scan-fault check-slvt check-slvt-fault

# $(1) the check, $(2) its log, $(3) the fault, $(4) a pattern that shows the fault in the log
define expect_failure
	@if $(1) > $(2) 2>&1; then cat $(2); echo "FAULT MISSED: $(3), the check passed"; exit 1; fi; \
	cat $(2); \
	if ! grep -q -E '$(4)' $(2); then echo "FAULT MISSED: $(3), the check failed for another reason"; exit 1; fi; \
	echo "FAULT CAUGHT: $(3)"
endef

check-reset-x:
	scripts/reset_xcheck/run.sh

check-reset-x-fault:
	rm -rf $(CHECKS)/reset_x_fault
	mkdir -p $(CHECKS)/reset_x_fault
	cp -r rtl $(CHECKS)/reset_x_fault/
	patch -p1 -s --batch --forward -d $(CHECKS)/reset_x_fault -i $(CURDIR)/tests/faults/reset_x_tvalid.patch
	$(call expect_failure,scripts/reset_xcheck/run.sh --source $(CHECKS)/reset_x_fault --out $(CHECKS)/reset_x_fault/out,$(CHECKS)/reset_x_fault/check.log,reset_x_tvalid,m_axis_tvalid [1-9])

# long run, about 6.8 million cycles
# the sign-off command repeats its bench runs at gate level and for every
# mutant, so this run stays out of design.json and is built and run here
LONG_SOURCE ?= .
LONG_WORK ?= build/tb-long
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv

.PHONY: bench-long bench-long-fault

bench-long:
	mkdir -p $(LONG_WORK)
	verilator --binary --timing -Wno-fatal -j 3 --top-module prach_tb --Mdir $(LONG_WORK)/prach_tb -o prach_tb \
	  $(addprefix $(LONG_SOURCE)/,$(BENCH_RTL)) $(BENCH_MODELS) tb/prach_tb.sv > $(LONG_WORK)/build.log 2>&1 \
	  || { tail -30 $(LONG_WORK)/build.log; exit 1; }
	$(LONG_WORK)/prach_tb/prach_tb +test=long +period_ns=0.8138 > $(LONG_WORK)/long.log 2>&1; \
	code=$$?; \
	grep -E '^(case|error|FIGURE|BENCH)|walltime' $(LONG_WORK)/long.log; \
	last=$$(grep -v '^- ' $(LONG_WORK)/long.log | tail -1); \
	test $$code = 0 && test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(LONG_WORK)/long.log

# each fault patched into a copy of the RTL
LONG_FAULT = $(CHECKS)/long_fault
bench-long-fault:
	rm -rf $(LONG_FAULT)
	for fault in sweep_number_narrow searched_bit7_stuck; do \
	  mkdir -p $(LONG_FAULT)/$$fault && cp -r rtl $(LONG_FAULT)/$$fault/ && \
	  patch -p1 -s --batch --forward -d $(LONG_FAULT)/$$fault -i $(CURDIR)/tests/faults/$$fault.patch || exit 1; \
	done
	$(call expect_failure,$(MAKE) --no-print-directory bench-long LONG_SOURCE=$(LONG_FAULT)/sweep_number_narrow LONG_WORK=$(LONG_FAULT)/sweep_number_narrow/work,$(LONG_FAULT)/sweep_number_narrow/check.log,sweep_number_narrow,^error: cycle [0-9]+: case report 32768 beat 1: expected 8000800001000000 last 0. got 8000000001000000 last 0)
	$(call expect_failure,$(MAKE) --no-print-directory bench-long LONG_SOURCE=$(LONG_FAULT)/searched_bit7_stuck LONG_WORK=$(LONG_FAULT)/searched_bit7_stuck/work,$(LONG_FAULT)/searched_bit7_stuck/check.log,searched_bit7_stuck,^error: cycle [0-9]+: case report 0 beat 1: expected 80000000ff000000 last 0. got 800000007f000000 last 0)

# SCAN_NETLIST may also name an .odb, which the check writes a netlist from
check-scan:
	scripts/scan_shift/run.sh $(SCAN_NETLIST)

check-scan-fault:
	rm -rf $(CHECKS)/scan_fault
	mkdir -p $(CHECKS)/scan_fault
	case "$(SCAN_NETLIST)" in \
	  *.odb) SCAN_ODB=$(SCAN_NETLIST) SCAN_NETLIST_OUT=$(CHECKS)/scan_fault/base.v \
	    openroad -exit -no_init -no_splash -threads 3 scripts/scan_shift/write_netlist.tcl > $(CHECKS)/scan_fault/write_netlist.log ;; \
	  *) cp $(SCAN_NETLIST) $(CHECKS)/scan_fault/base.v ;; \
	esac
	python3 tests/faults/scan_break.py swap-si $(CHECKS)/scan_fault/base.v $(CHECKS)/scan_fault/swap_si.v
	python3 tests/faults/scan_break.py tie-se $(CHECKS)/scan_fault/base.v $(CHECKS)/scan_fault/tie_se.v
	$(call expect_failure,scripts/scan_shift/run.sh $(CHECKS)/scan_fault/swap_si.v $(CHECKS)/scan_fault/swap_si,$(CHECKS)/scan_fault/swap_si.log,scan_break swap-si,^SCAN SHIFT FAIL: chain)
	$(call expect_failure,scripts/scan_shift/run.sh $(CHECKS)/scan_fault/tie_se.v $(CHECKS)/scan_fault/tie_se,$(CHECKS)/scan_fault/tie_se.log,scan_break tie-se,^scan: chain [0-7] does not shift)

check-slvt:
	scripts/slvt_share.sh $(SLVT_ODB)

# gate bench on the final netlist, about ten minutes to build and as long to run
GATE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
GATE_JOBS ?= 10

.PHONY: check-gates-netlist check-gates-netlist-fault

check-gates-netlist:
	GATE_JOBS=$(GATE_JOBS) scripts/gate_netlist/run.sh $(GATE_NETLIST)

check-gates-netlist-fault:
	rm -rf $(CHECKS)/gate_netlist_fault
	mkdir -p $(CHECKS)/gate_netlist_fault
	python3 tests/faults/gate_enable_tie.py $(GATE_NETLIST) $(CHECKS)/gate_netlist_fault/noise_tie.v
	$(call expect_failure,GATE_JOBS=$(GATE_JOBS) scripts/gate_netlist/run.sh $(CHECKS)/gate_netlist_fault/noise_tie.v $(CHECKS)/gate_netlist_fault/out ties,$(CHECKS)/gate_netlist_fault/check.log,gate_enable_tie,^error: cycle [0-9]+: noise gate open in the sweep phase)

check-slvt-fault:
	rm -rf $(CHECKS)/slvt_fault
	mkdir -p $(CHECKS)/slvt_fault
	FAULT_ODB_IN=$(SLVT_ODB) FAULT_ODB_OUT=$(CHECKS)/slvt_fault/prach.odb \
	  openroad -exit -no_init -no_splash -threads 3 tests/faults/slvt_swap.tcl > $(CHECKS)/slvt_fault/swap.log
	$(call expect_failure,scripts/slvt_share.sh $(CHECKS)/slvt_fault/prach.odb $(CHECKS)/slvt_fault,$(CHECKS)/slvt_fault/check.log,slvt_swap,^SLVT SHARE FAIL: above)

# release 1.1, made as an ECO on the database of 1.0
include eco/function.mk
include eco/eco1.mk

# release 1.2, a new layout of 1.1 for lower power
include flow/lp/lp.mk
