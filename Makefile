SHELL := /bin/bash
CONFIG := signoff/rosefinch_pfs.toml

include flow/flow.mk

.PHONY: ci bench mutants coverage model xcheck xcheck-fault check-faults channel-count signoff \
  own-checks own-check-faults scan-shift layout-report rule-report views

# CI SUITE
ci: bench xcheck xcheck-fault flow-ci check-faults

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only mutants

coverage:
	signoff run $(CONFIG) --only coverage

model:
	$(MAKE) -C model model

xcheck:
	scripts/reset_xcheck.sh

# A reset that never asserts must fail the check
xcheck-fault:
	! scripts/reset_xcheck.sh --fault

channel-count:
	scripts/channel_count_check

# LAYOUT CHECKS BEFORE ROUTING
# The CI, floorplan and scan shift checks must each fail on their bad inputs.
# The scan shift check runs here on a small netlist of its own.
check-faults: flow-place
	sh tests/ci_check_bad_input.sh
	sh tests/check_floorplan_bad_input.sh
	tests/scan_shift_bad_input.sh tests/cases/scan_small_netlist.v

# OWN CHECKS ON THE FINAL DATABASE
# What the sign-off command does not measure: scan shift through every chain,
# utilization, skew, insertion delay and the SLVT share, and the
# manufacturability rules.
REPORT_STAGE ?= 6_final
FINAL_DB := $(FLOW_RESULTS)/$(REPORT_STAGE).odb
FINAL_REPORTS := $(FLOW_ROOT)/build/reports

own-checks: xcheck scan-shift layout-report rule-report

scan-shift:
	scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.v

layout-report:
	mkdir -p $(FINAL_REPORTS)
	REPORT_DB=$(FINAL_DB) REPORT_SDC=$(FLOW_RESULTS)/$(REPORT_STAGE).sdc \
	  $(if $(wildcard $(FLOW_RESULTS)/$(REPORT_STAGE).spef),REPORT_SPEF=$(FLOW_RESULTS)/$(REPORT_STAGE).spef) \
	  REPORT_OUT=$(FINAL_REPORTS)/$(REPORT_STAGE)_layout.rpt \
	  openroad -exit -no_init -no_splash scripts/layout_report.tcl

rule-report:
	mkdir -p $(FINAL_REPORTS)
	REPORT_DB=$(FINAL_DB) REPORT_OUT=$(FINAL_REPORTS)/$(REPORT_STAGE)_rules.rpt \
	  openroad -exit -no_init -no_splash scripts/rule_report.tcl

# Each own check must fail on its bad inputs
own-check-faults:
	tests/scan_shift_bad_input.sh $(FLOW_RESULTS)/6_final.v
	sh tests/layout_reports_bad_input.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/4_cts.odb

# WHOLE SIGN-OFF
# Builds the layout to GDS, runs the sign-off command and records its
# figures, then the own checks. Every part runs, and any failure fails.
signoff: flow-final
	status=0; \
	signoff run $(CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory own-checks own-check-faults || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC
views: flow-views
