# urial-erg build and sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export TMPDIR := /tmp
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: all test ci check-cases model model-test clean

all: test

test: ci

# the checks that run on every landing
ci:
	mkdir -p $(BUILD)
	$(MAKE) check-cases
	$(MAKE) reset-x
	$(MAKE) signoff-function
	$(MAKE) signoff-b0-function
	$(MAKE) model-test
	$(MAKE) ci-flow
	$(MAKE) signoff-early
	$(MAKE) floorplan-check

# the project's own checks, each shown failing on a bad input
check-cases:
	! python3 scripts/check_floorplan.py tests/cases/floorplan_misplaced_port/layout.json > $(BUILD)/check_cases.log 2>&1
	grep -q "FAIL  pins ingress" $(BUILD)/check_cases.log
	! python3 flow/read_checks.py tests/cases/flow_checks_unconstrained/checks.log > $(BUILD)/check_cases.log 2>&1
	grep -q "unconstrained endpoint u_ingress" $(BUILD)/check_cases.log
	! python3 scripts/check_targets.py --stage final tests/cases/targets_low_utilization/targets.json > $(BUILD)/check_cases.log 2>&1
	grep -q "FAIL  utilization: 49.8%" $(BUILD)/check_cases.log
	! python3 scripts/check_targets.py --stage placed tests/cases/targets_slvt_share/targets.json > $(BUILD)/check_cases.log 2>&1
	grep -q "FAIL  vt mix: SLVT 22000" $(BUILD)/check_cases.log
	! python3 scripts/check_targets.py --stage placed tests/cases/targets_spare_gap/targets.json > $(BUILD)/check_cases.log 2>&1
	grep -q "FAIL  spares: 45 clusters, farthest core point" $(BUILD)/check_cases.log
	! python3 scripts/check_targets.py --stage placed tests/cases/targets_spare_contents/targets.json > $(BUILD)/check_cases.log 2>&1
	grep -q "FAIL  spares: .*grid_3_5 lacks ICG" $(BUILD)/check_cases.log
	grep -q "FAIL  spares: 1 spare inputs not tied" $(BUILD)/check_cases.log
	! python3 scripts/check_targets.py --stage placed tests/cases/targets_carry_missing/targets.json > $(BUILD)/check_cases.log 2>&1
	grep -q "FAIL  carry bank 2: 0 driven" $(BUILD)/check_cases.log
	! python3 scripts/check_targets.py --stage placed tests/cases/targets_carry_reach/targets.json > $(BUILD)/check_cases.log 2>&1
	grep -q "FAIL  carry bank 3: .* from cluster grid_2_6" $(BUILD)/check_cases.log
	! python3 scripts/check_targets.py --stage placed --used-spares Makefile tests/cases/targets_spare_contents/targets.json > $(BUILD)/check_cases.log 2>&1
	grep -q "FAIL  read Makefile: no re-tied spare cell named" $(BUILD)/check_cases.log
	$(MAKE) reset-x-cut
	$(MAKE) xor-cases
	$(MAKE) size-breakdown-cut

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

include tb/tb.mk
include tb/trace.mk
include tb/lanes.mk
include model/model.mk
include flow/flow.mk
include flow/final.mk
include flow/b0.mk
include signoff/signoff.mk
include signoff/own.mk
include signoff/scan.mk
include eco/b0.mk
include eco/b0_tb.mk
include eco/b0_formal.mk

clean:
	rm -rf $(BUILD)/*
