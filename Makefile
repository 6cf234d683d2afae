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
	$(MAKE) --no-print-directory eco1-bench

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
# Release 1.0 to its signed-off layout, with release 1.1's synthesis beside
# it; the check of that layout against the released one; release 1.0's
# whole sign-off run, whose extraction is the ECO's input; then release
# 1.0's own checks beside release 1.1's ECO, repair, whole run and own
# checks. The two whole runs and the ECO's routes each take about 20 GB, so
# release 1.0's whole run does not run beside the ECO: beside the ECO's
# route it took the machine to 42 of its 47 GB (run 36). The ECO never
# starts from a layout other than the released one. Every part runs, and
# any failure fails (a failed synthesis of release 1.1 fails its branch,
# which makes it again). The branches write their output to
# build/signoff_logs, printed when both have ended; the ECO's recorded
# figures then join runs/signoff.csv.
SIGNOFF_LOGS := $(FLOW_ROOT)/build/signoff_logs

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory eco1-synth eco1-additions > $(SIGNOFF_LOGS)/1.1-synth.log 2>&1 & \
	$(MAKE) --no-print-directory signoff-1.0-layout; status=$$?; \
	wait $$!; cat $(SIGNOFF_LOGS)/1.1-synth.log; exit $$status
	$(MAKE) --no-print-directory release-1.0-check
	status=0; \
	$(MAKE) --no-print-directory signoff-1.0-run || status=1; \
	$(MAKE) --no-print-directory signoff-releases || status=1; \
	exit $$status

signoff-releases:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	( $(MAKE) --no-print-directory signoff-1.0-checks > $(SIGNOFF_LOGS)/1.0.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/1.0.status ) & \
	( $(MAKE) --no-print-directory signoff-1.1 > $(SIGNOFF_LOGS)/1.1.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/1.1.status ) & \
	wait; \
	for release in 1.0 1.1; do \
	  echo "== release $$release"; cat $(SIGNOFF_LOGS)/$$release.log; \
	  echo "== release $$release: exit $$(cat $(SIGNOFF_LOGS)/$$release.status)"; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$release.status)" = 0 || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-record || status=1; \
	exit $$status

# RELEASE 1.0
# Builds the layout to GDS, extracts it as sign-off does, repairs it on that
# extraction by the ECO stage, extracts the ECO's layout and repairs it
# locally on that extraction by the ECO fix stage, extracts that layout and
# runs the fix stage again on it. The extraction reads the routed layout of
# FLOW_VARIANT. signoff-1.0-run then runs the sign-off command on the second
# round's layout and records its figures, and signoff-1.0-checks runs the
# own checks and their bad inputs; signoff-1.0 runs both.
signoff-1.0-layout: flow-final
	signoff run $(CONFIG) -j 12 --only parasitics -D variant=$(FLOW_VARIANT) --out $(FLOW_ECO_INPUT) \
	  || test -f $(FLOW_ECO_SPEF)/SS.spef
	$(MAKE) --no-print-directory flow-eco-only
	signoff run $(CONFIG) -j 12 --only parasitics -D variant=eco --out $(FLOW_FIX_INPUT) \
	  || test -f $(FLOW_FIX_SPEF)/SS.spef
	$(MAKE) --no-print-directory flow-fix-only
	signoff run $(CONFIG) -j 12 --only parasitics -D variant=fix --out $(FLOW_FIX2_INPUT) \
	  || test -f $(FLOW_FIX2_SPEF)/SS.spef
	$(MAKE) --no-print-directory flow-fix2-only

signoff-1.0-run:
	signoff run $(CONFIG) -j 12 -D variant=fix2 --record

signoff-1.0-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=fix2 || status=1; \
	$(MAKE) --no-print-directory own-check-faults || status=1; \
	$(MAKE) --no-print-directory digest-faults || status=1; \
	exit $$status

signoff-1.0:
	status=0; \
	$(MAKE) --no-print-directory signoff-1.0-run || status=1; \
	$(MAKE) --no-print-directory signoff-1.0-checks || status=1; \
	exit $$status

# RELEASED LAYOUT
# The digest of the rebuilt release 1.0 layout, part by part, against the
# committed digest of the released one. signoff/release_1.0.digest is
# generated: release-1.0-digest writes it from the released layout.
RELEASE_1_0_DIGEST := $(FLOW_ROOT)/signoff/release_1.0.digest
RELEASE_1_0_DB := $(FLOW_RESULTS_ROOT)/fix2/6_final.odb

release-1.0-digest:
	DIGEST_DB=$(RELEASE_1_0_DB) DIGEST_OUT=$(RELEASE_1_0_DIGEST) \
	  openroad -exit -no_init -no_splash scripts/layout_digest.tcl

release-1.0-check:
	mkdir -p $(FINAL_REPORTS)
	DIGEST_DB=$(RELEASE_1_0_DB) DIGEST_OUT=$(FINAL_REPORTS)/release_1.0.digest \
	  openroad -exit -no_init -no_splash scripts/layout_digest.tcl
	scripts/layout_digest_check.sh $(RELEASE_1_0_DIGEST) $(FINAL_REPORTS)/release_1.0.digest

# The digest check must fail on changed databases and digest files, and the
# release check must stop on a copy of the release layout with one cell moved
RELEASE_1_0_CHANGED := $(FLOW_ROOT)/build/layout_digest/release_moved_cell.odb

digest-faults:
	tests/layout_digest_bad_input.sh $(FLOW_RESULTS_ROOT)/base/3_place.odb $(RELEASE_1_0_DB)
	mkdir -p $(dir $(RELEASE_1_0_CHANGED))
	CASE_INPUT=$(RELEASE_1_0_DB) CASE_OUTPUT=$(RELEASE_1_0_CHANGED) \
	  openroad -exit -no_init -no_splash tests/cases/digest_moved_cell.tcl
	! $(MAKE) --no-print-directory release-1.0-check RELEASE_1_0_DB=$(RELEASE_1_0_CHANGED) \
	  FINAL_REPORTS=$(FLOW_ROOT)/build/reports/changed

# RELEASE 1.1
# The patched RTL and bench live in a copy of the checkout, whose build
# folder is this one. The copy synthesizes the patched RTL as the variant
# eco1_synth, the netlist additions are synthesized apart, and the ECO
# (eco_error_tag.tcl) adds them to release 1.0's layout as the variant eco1,
# on the extraction of that layout that release 1.0's whole run writes. Its
# repair (eco_error_tag_fix.tcl) runs on sign-off's extraction of the ECO's
# layout and writes the variant eco1_fix, which the ECO's configuration
# judges from the copy.
ECO1_ROOT := $(FLOW_ROOT)/build/eco1
ECO1_TREE := $(ECO1_ROOT)/tree
ECO1_CONFIG := signoff/rosefinch_pfs_eco1.toml
ECO1_PATCH := $(FLOW_ROOT)/eco/error_tag.patch
export ECO_SYNTH := $(FLOW_RESULTS_ROOT)/eco1_synth/1_2_yosys.v
export ECO_JSON := $(ECO1_ROOT)/additions.json
ECO1_SPEF := $(FLOW_ROOT)/build/signoff/rosefinch_pfs/parasitics
ECO1_FIX_INPUT := $(FLOW_ROOT)/build/signoff/eco1_fix_input

.PHONY: signoff-releases signoff-1.0-layout signoff-1.0-run signoff-1.0-checks signoff-1.0 signoff-1.1 eco1-record release-1.0-digest release-1.0-check digest-faults eco1-tree eco1-synth eco1-additions \
  flow-eco1-only flow-eco1-fix-only eco1-bench

eco1-tree:
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	tar -C $(FLOW_ROOT) --exclude=./build --exclude=./.git -cf - . | tar -C $(ECO1_TREE) -xf -
	patch -d $(ECO1_TREE) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	ln -s ../.. $(ECO1_TREE)/build

eco1-synth: eco1-tree
	$(MAKE) --no-print-directory -C $(ECO1_TREE) flow-netlist FLOW_VARIANT=eco1_synth

eco1-additions:
	mkdir -p $(ECO1_ROOT)
	ECO_DELTA=$(FLOW_ROOT)/eco/rpfs_error_tag_eco.v ECO_DONT_USE='$(FLOW_DONT_USE)' \
	  yosys -q -c $(FLOW_ROOT)/eco/synth_eco.tcl -l $(ECO1_ROOT)/additions.log > /dev/null

flow-eco1-only:
	$(call eco_stage,eco1,$(FLOW_RESULTS_ROOT)/fix2,$(ECO1_SPEF),eco_error_tag)

flow-eco1-fix-only:
	$(call eco_stage,eco1_fix,$(FLOW_RESULTS_ROOT)/eco1,$(ECO1_FIX_INPUT)/parasitics,eco_error_tag_fix)

# The ECO's whole sign-off run records into the copy's run table; its rows
# then replace the ECO's rows of the checkout's table (eco1-record), after
# release 1.0's run has recorded its own. The extraction of the ECO's
# layout, on which the repair works, comes with sign-off's slack before
# repair. The own checks on the ECO's layout run beside its whole run (run
# 36: 26 GB together), in folders of their own, apart from release 1.0's,
# and their output is printed after it.
signoff-1.1: eco1-synth eco1-additions
	$(MAKE) --no-print-directory flow-eco1-only
	cd $(ECO1_TREE) && signoff run $(ECO1_CONFIG) -j 12 --only parasitics,slack -D variant=eco1 \
	  --out $(ECO1_FIX_INPUT) || test -f $(ECO1_FIX_INPUT)/parasitics/SS.spef
	$(MAKE) --no-print-directory flow-eco1-fix-only
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	( SCAN_SHIFT_WORK=$(FLOW_ROOT)/build/scan_shift_eco1 XCHECK_WORK=$(FLOW_ROOT)/build/xcheck_eco1 \
	  $(MAKE) --no-print-directory -C $(ECO1_TREE) own-checks FLOW_VARIANT=eco1_fix \
	  FINAL_REPORTS=$(FLOW_ROOT)/build/reports/eco1 > $(SIGNOFF_LOGS)/1.1-own.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/1.1-own.status ) & \
	(cd $(ECO1_TREE) && signoff run $(ECO1_CONFIG) -j 12 -D variant=eco1_fix --record) || status=1; \
	wait; cat $(SIGNOFF_LOGS)/1.1-own.log; \
	test "$$(cat $(SIGNOFF_LOGS)/1.1-own.status)" = 0 || status=1; \
	exit $$status

ECO1_NAME := rosefinch_pfs_eco1
eco1-record:
	grep -q '^$(ECO1_NAME),' $(ECO1_TREE)/runs/signoff.csv
	{ grep -v '^$(ECO1_NAME),' runs/signoff.csv; grep '^$(ECO1_NAME),' $(ECO1_TREE)/runs/signoff.csv; } \
	  > build/signoff.csv.new
	mv build/signoff.csv.new runs/signoff.csv

# The ECO's bench on the patched copy, as CI runs it
eco1-bench: eco1-tree
	cd $(ECO1_TREE) && signoff run $(ECO1_CONFIG) -j 4 --only lock,design,bench --out build/signoff/eco1_bench

# HAND-OFF VIEWS
# GDS, LEF, Liberty at the slow and fast corners, netlist, scan DEF, SPEF and
# the SDC of each mode, then their check against the final database, the
# netlist and the port timing that the release's last whole sign-off run
# wrote for the functional mode at SS, with that run's extraction.
# VIEWS_RELEASE=1.0 takes release 1.0's last repair round (fix2) into
# build/views; VIEWS_RELEASE=1.1 takes the ECO's layout (eco1_fix) into
# build/views_1.1, and its LEF must then equal release 1.0's.
VIEWS_RELEASE ?= 1.0
ifeq ($(VIEWS_RELEASE),1.1)
VIEWS_VARIANT := eco1_fix
VIEWS_SIGNOFF := rosefinch_pfs_eco1
VIEWS_OUT := $(FLOW_ROOT)/build/views_1.1
else
VIEWS_VARIANT := fix2
VIEWS_SIGNOFF := rosefinch_pfs
VIEWS_OUT := $(FLOW_VIEWS)
endif
VIEWS_PORT_TIMING := $(FLOW_ROOT)/build/signoff/$(VIEWS_SIGNOFF)/timing/func/SS/sta.tsv
VIEWS_DB := $(FLOW_BUILD)/results/asap7/rosefinch_pfs/$(VIEWS_VARIANT)/6_final.odb

views:
	$(MAKE) --no-print-directory flow-views FLOW_VARIANT=$(VIEWS_VARIANT) FLOW_VIEWS=$(VIEWS_OUT) \
	  FLOW_VIEWS_SPEF=$(FLOW_ROOT)/build/signoff/$(VIEWS_SIGNOFF)/parasitics
	mkdir -p $(FINAL_REPORTS)
	set -o pipefail; VIEWS_DIR=$(VIEWS_OUT) VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_PORT_TIMING=$(VIEWS_PORT_TIMING) openroad -python -exit -no_init -no_splash scripts/check_views.py \
	  | tee $(FINAL_REPORTS)/views_check_$(VIEWS_RELEASE).log
ifeq ($(VIEWS_RELEASE),1.1)
	scripts/lef_compare.sh $(FLOW_VIEWS)/rosefinch_pfs.lef $(VIEWS_OUT)/rosefinch_pfs.lef \
	  | tee -a $(FINAL_REPORTS)/views_check_$(VIEWS_RELEASE).log
endif

# The views check must fail on each of its bad inputs
views-faults:
	tests/views_bad_input.sh $(VIEWS_OUT) $(VIEWS_DB) $(VIEWS_PORT_TIMING)
	tests/lef_compare_bad_input.sh $(VIEWS_OUT)/rosefinch_pfs.lef
