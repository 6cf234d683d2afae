SHELL := /bin/bash
CONFIG := signoff/rosefinch_pfs.toml

include flow/flow.mk

.PHONY: ci ci-function ci-xcheck ci-scan-faults ci-floorplan ci-global-place ci-constraints \
  ci-targets ci-early ci-constraint-faults ci-target-faults bench mutants coverage model xcheck \
  xcheck-fault channel-count signoff own-checks own-check-faults scan-shift layout-report \
  rule-report views views-faults

# CI SUITE
# CI has NUM_CORES threads (8) and runs in three stages: the testbench and the
# simulations beside the flow up to the floorplan, then global placement alone,
# then the checks on the globally placed database. The thread counts of the
# jobs in one stage add up to at most 8. A stage starts when every job of the
# stage before has passed, and each job logs to build/ci.
CI_LOGS := $(FLOW_ROOT)/build/ci
CI_DB := $(FLOW_RESULTS)/3_3_place_gp.odb

ci:
	rm -rf $(CI_LOGS)
	scripts/ci_stage.sh $(CI_LOGS) ci-function ci-xcheck ci-scan-faults ci-floorplan
	scripts/ci_stage.sh $(CI_LOGS) ci-global-place
	scripts/ci_stage.sh $(CI_LOGS) ci-constraints ci-targets ci-early ci-constraint-faults \
	  ci-target-faults

# FIRST STAGE
ci-function:
	signoff run $(CONFIG) -j 4 --only lock,design,bench,coverage,mutants

ci-xcheck: xcheck xcheck-fault

ci-scan-faults:
	tests/scan_shift_bad_input.sh tests/cases/scan_small_netlist.v

ci-floorplan:
	$(MAKE) --no-print-directory flow-floorplan NUM_CORES=2

# SECOND STAGE
# CI places without the timing-driven and routability modes. They took 15
# of the 17 minutes of global placement and serve placement quality, which
# CI does not judge. The layout flow's placement stage keeps them, and
# CI_GLOBAL_PLACE_ARGS= places as it does.
CI_GLOBAL_PLACE_ARGS ?= GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci-global-place:
	$(MAKE) --no-print-directory flow-global-place FLOW_GLOBAL_PLACE_ARGS='$(CI_GLOBAL_PLACE_ARGS)'

# CHECKS ON THE GLOBALLY PLACED DATABASE
# These read the database as it stands, without running the flow first.
ci-constraints:
	$(call FLOW_RUN,ci_check) NUM_CORES=1

ci-targets:
	CHECK_DB=$(CI_DB) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

ci-early:
	signoff run $(CONFIG) -j 4 --early $(CI_DB)

# The constraint and target checks must each fail on their bad inputs
ci-constraint-faults:
	sh tests/ci_check_bad_input.sh $(CI_DB)

ci-target-faults:
	sh tests/check_floorplan_bad_input.sh $(CI_DB)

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
# Builds the layout to GDS, extracts it as sign-off does, repairs it on that
# extraction by the ECO stage, extracts the ECO's layout and repairs it
# locally on that extraction by the fix stage, extracts that layout and runs
# the fix stage again on it. The extraction reads the routed layout of
# FLOW_VARIANT. Then the sign-off command runs on the second round's layout
# and records its figures, and the own checks and their bad inputs run. Every
# part runs, and any failure fails.
signoff:
	$(MAKE) --no-print-directory signoff-layout
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

signoff-layout: flow-final
	signoff run $(CONFIG) -j 12 --only parasitics -D variant=$(FLOW_VARIANT) --out $(FLOW_ECO_INPUT) \
	  || test -f $(FLOW_ECO_SPEF)/SS.spef
	$(MAKE) --no-print-directory flow-eco-only
	signoff run $(CONFIG) -j 12 --only parasitics -D variant=eco --out $(FLOW_FIX_INPUT) \
	  || test -f $(FLOW_FIX_SPEF)/SS.spef
	$(MAKE) --no-print-directory flow-fix-only
	signoff run $(CONFIG) -j 12 --only parasitics -D variant=fix --out $(FLOW_FIX2_INPUT) \
	  || test -f $(FLOW_FIX2_SPEF)/SS.spef
	$(MAKE) --no-print-directory flow-fix2-only

signoff-run:
	signoff run $(CONFIG) -j 12 -D variant=fix2 --record

signoff-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=fix2 || status=1; \
	$(MAKE) --no-print-directory own-check-faults || status=1; \
	exit $$status

.PHONY: signoff-layout signoff-run signoff-checks

# HAND-OFF VIEWS
# GDS, LEF, Liberty at the slow and fast corners, netlist, scan DEF, SPEF and
# the SDC of each mode, from the last repair round (fix2), then their check
# against the final database, the netlist and the port timing that the last
# whole sign-off run wrote for the functional mode at SS, with that run's
# extraction.
VIEWS_VARIANT := fix2
VIEWS_OUT := $(FLOW_VIEWS)
VIEWS_PORT_TIMING := $(FLOW_ROOT)/build/signoff/rosefinch_pfs/timing/func/SS/sta.tsv
VIEWS_DB := $(FLOW_BUILD)/results/asap7/rosefinch_pfs/$(VIEWS_VARIANT)/6_final.odb

views:
	$(MAKE) --no-print-directory flow-views FLOW_VARIANT=$(VIEWS_VARIANT) FLOW_VIEWS=$(VIEWS_OUT) \
	  FLOW_VIEWS_SPEF=$(FLOW_ROOT)/build/signoff/rosefinch_pfs/parasitics
	mkdir -p $(FINAL_REPORTS)
	set -o pipefail; VIEWS_DIR=$(VIEWS_OUT) VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_PORT_TIMING=$(VIEWS_PORT_TIMING) openroad -python -exit -no_init -no_splash scripts/check_views.py \
	  | tee $(FINAL_REPORTS)/views_check.log

# The views check must fail on each of its bad inputs
views-faults:
	tests/views_bad_input.sh $(VIEWS_OUT) $(VIEWS_DB) $(VIEWS_PORT_TIMING)
