# Release 1.1: the patched copy of the RTL, model, cases and benches under
# build/eco1. Files are copied with checksums, so an unchanged file keeps its
# date and the ECO's synthesis is not redone for nothing.
ECO_SRC := build/eco1
ECO_STAGE := build/eco1_stage
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-copy

eco-copy:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE)/tests
	cp -r rtl tb model sim $(ECO_STAGE)/
	cp -r tests/unit $(ECO_STAGE)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --batch --forward -d $(ECO_STAGE) -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 $(ECO_STAGE)/model/gen_cases.py > $(ECO_STAGE)/gen_cases.log
	mkdir -p $(ECO_SRC)
	rsync -rc --delete --exclude build $(ECO_STAGE)/ $(ECO_SRC)/

# checks of the copy: model tests, unit benches at every lane count, and the
# new case on the RTL of 1.0
ECO_LOGS_DIR := $(ECO_SRC)/build
ECO_CASE_WORK := $(CHECKS)/eco1_case_on_10

.PHONY: eco-model-test eco-unit eco-case-on-10

eco-model-test:
	mkdir -p $(ECO_LOGS_DIR)
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover model > build/model_test.log 2>&1 \
	  || { grep -E '^(FAIL|ERROR|Ran)' build/model_test.log; exit 1; }
	grep -E '^(Ran|OK)' $(ECO_LOGS_DIR)/model_test.log

eco-unit:
	mkdir -p $(ECO_LOGS_DIR)
	$(MAKE) --no-print-directory -C $(ECO_SRC)/tests/unit all JOBS=3 > $(ECO_LOGS_DIR)/unit.log 2>&1 \
	  || { grep -E '^(cycle|%Error)|FAILED' $(ECO_LOGS_DIR)/unit.log | head -30; exit 1; }
	grep -E '^prach_select_tb LANES' $(ECO_LOGS_DIR)/unit.log
	@echo "unit benches passed: $$(grep -c -E '^prach_[a-z]+_tb PASSED' $(ECO_LOGS_DIR)/unit.log)"

# 1.0's RTL reports a valid entry of power 0 for every zone of the all-zero
# occasion that opens the case, where the 1.1 model expects none
ECO_CASE_RUN = ( $(ECO_CASE_WORK)/prach_tb/prach_tb +test=zero_power +cases=$(ECO_SRC)/tests/cases +period_ns=0.8138 \
  > $(ECO_CASE_WORK)/run.log 2>&1; code=$$?; grep -E '^(case|error|BENCH)' $(ECO_CASE_WORK)/run.log; \
  test $$code = 0 && test "$$(grep -v '^- ' $(ECO_CASE_WORK)/run.log | tail -1)" = "BENCH PASS" )

eco-case-on-10:
	mkdir -p $(ECO_CASE_WORK)
	verilator --binary --timing -Wno-fatal -j 3 --top-module prach_tb --Mdir $(ECO_CASE_WORK)/prach_tb -o prach_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(ECO_SRC)/tb/prach_tb.sv > $(ECO_CASE_WORK)/build.log 2>&1 \
	  || { tail -30 $(ECO_CASE_WORK)/build.log; exit 1; }
	$(call expect_failure,$(ECO_CASE_RUN),$(ECO_CASE_WORK)/check.log,zero_power on the RTL of 1.0,^error: cycle [0-9]+: case report 0 beat 2: expected 0000000000000000 last 0. got 4000000032400000 last 0)
