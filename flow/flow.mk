# A stage runs again only when the content of one of its inputs changes. Its
# hash file is rewritten only when the hash differs, and the stage depends on
# that file rather than on the inputs' dates.
FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT := $(patsubst %/flow/flow.mk,%,$(FLOW_MK))
FLOW_ORFS_DIR ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/rosefinch_pfs/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/rosefinch_pfs/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)
NUM_CORES ?= 8
# Detailed routing is most of the run, so it takes the machine's other cores
ROUTE_CORES ?= 14

# The platform overwrites DONT_USE_CELLS in the design configuration, so it
# goes on make's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_ORFS_DIR) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(FLOW_VERILOG)' \
  $(FLOW_ARGS)

FLOW_LAYOUT_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/layout.mk
FLOW_ROUTE_ORFS = $(FLOW_ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/route.mk

FLOW_VERILOG ?= $(addprefix $(FLOW_ROOT)/,$(shell jq -r '.files[]' $(FLOW_ROOT)/design.json))
FLOW_RTL := $(FLOW_ROOT)/design.json $(FLOW_VERILOG)
FLOW_FUNC_SDC := $(FLOW_ROOT)/flow/constraints/rosefinch_pfs_func.sdc
FLOW_SDC_INPUT := $(if $(wildcard $(FLOW_FUNC_SDC)),$(FLOW_FUNC_SDC),$(FLOW_BUILD)/clock_only.sdc)
FLOW_CONFIG := $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/layer_rc.tcl

FLOW_NETLIST_INPUTS := $(FLOW_RTL) $(FLOW_SDC_INPUT) $(FLOW_CONFIG) $(FLOW_ROOT)/flow/synth_memory.tcl
FLOW_SYNTH_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_CONFIG) \
  $(FLOW_ROOT)/flow/scan_swap.tcl
FLOW_FLOORPLAN_INPUTS := $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOW_CONFIG) \
  $(addprefix $(FLOW_ROOT)/flow/,outline.tcl pins.tcl floorplan.tcl taps.tcl tracks.tcl pdn.tcl \
    power_stacks.tcl)
FLOW_PLACE_INPUTS := $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_CONFIG) \
  $(addprefix $(FLOW_ROOT)/flow/,rules.tcl place_resize.tcl place_repair.tcl \
    supply_connect.tcl)

FLOW_LAYOUT_CONFIG := $(FLOW_CONFIG) $(FLOW_ROOT)/flow/layout.mk $(FLOW_ROOT)/flow/rules.tcl \
  $(FLOW_ROOT)/flow/supply_connect.tcl $(FLOW_FUNC_SDC)
FLOW_CTS_INPUTS := $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_LAYOUT_CONFIG) \
  $(addprefix $(FLOW_ROOT)/flow/,cts.tcl cts_pre.tcl clock_trunk.tcl scan_stitch.tcl clock_gates.tcl clock_split.tcl \
  cts_post.tcl repair_bounds.tcl)
FLOW_GRT_INPUTS := $(FLOW_RESULTS)/4_cts.odb $(FLOW_LAYOUT_CONFIG) $(FLOW_ROOT)/flow/grt_pre.tcl \
  $(FLOW_ROOT)/flow/repair_bounds.tcl
FLOW_ROUTE_INPUTS := $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_LAYOUT_CONFIG) \
  $(addprefix $(FLOW_ROOT)/flow/,route.mk route_pre.tcl route_post.tcl trunk_hold.tcl trunk_route.tcl)
FLOW_FINAL_INPUTS := $(FLOW_RESULTS)/5_route.odb $(FLOW_LAYOUT_CONFIG)

# Hash of the listed files and of the settings that reach the tools. Comment
# and blank lines of scripts and constraints do not count.
define update_hash
	@mkdir -p $(FLOW_STAMPS)
	@{ for file in $(1); do \
	    test -f $$file || { echo "missing input $$file" >&2; exit 1; }; \
	    case $$file in \
	      *.mk|*.tcl|*.sdc) sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$$/d' $$file ;; \
	      *) cat $$file ;; \
	    esac | sha256sum; \
	  done; echo '$(FLOW_DONT_USE) $(FLOW_ARGS)'; } > $@.list
	@sha256sum < $@.list > $@.new && rm -f $@.list
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: flow-netlist flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-report flow-image flow-route-image \
  flow-global-place FORCE

flow-netlist: $(FLOW_STAMPS)/netlist.done
flow-synth: $(FLOW_STAMPS)/synth.done
flow-floorplan: $(FLOW_STAMPS)/floorplan.done
flow-place: $(FLOW_STAMPS)/place.done
flow-cts: $(FLOW_STAMPS)/cts.done
flow-grt: $(FLOW_STAMPS)/grt.done
flow-route: $(FLOW_STAMPS)/route.done
flow-final: $(FLOW_STAMPS)/final.done

$(FLOW_STAMPS)/netlist.hash: FORCE
	$(call update_hash,$(FLOW_NETLIST_INPUTS))

$(FLOW_STAMPS)/netlist.done: $(FLOW_STAMPS)/netlist.hash
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The scan swap runs in this step, after the netlist is read.
$(FLOW_STAMPS)/synth.hash: $(FLOW_STAMPS)/netlist.done FORCE
	$(call update_hash,$(FLOW_SYNTH_INPUTS))

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	$(FLOW_ORFS) do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.done FORCE
	$(call update_hash,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash
	$(FLOW_ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call update_hash,$(FLOW_PLACE_INPUTS))

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# GLOBAL PLACEMENT ALONE
# CI stops here. The stamp is its own, so the placement stage keeps its hash
# and still runs every step. FLOW_GLOBAL_PLACE_ARGS takes settings for this
# target alone.
FLOW_GLOBAL_PLACE_INPUTS := $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
  $(FLOW_CONFIG) $(FLOW_ROOT)/flow/rules.tcl
FLOW_GLOBAL_PLACE_ARGS ?=

flow-global-place: $(FLOW_STAMPS)/global_place.done

$(FLOW_STAMPS)/global_place.hash: $(FLOW_STAMPS)/floorplan.done FORCE
	$(call update_hash,$(FLOW_GLOBAL_PLACE_INPUTS))

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/global_place.hash
	$(FLOW_ORFS) $(FLOW_GLOBAL_PLACE_ARGS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# CLOCK TREE TO GDS
# These stages read layout.mk, which adds their settings to config.mk.
$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.done FORCE
	$(call update_hash,$(FLOW_CTS_INPUTS))

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash
	$(FLOW_LAYOUT_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(FLOW_LAYOUT_ORFS) do-4_cts
	touch $@

$(FLOW_STAMPS)/grt.hash: $(FLOW_STAMPS)/cts.done FORCE
	$(call update_hash,$(FLOW_GRT_INPUTS))

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.hash
	$(FLOW_LAYOUT_ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/grt.done FORCE
	$(call update_hash,$(FLOW_ROUTE_INPUTS))

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash
	rm -f $(addprefix $(FLOW_RESULTS)/5_1_trunks_,offenders.txt narrow.txt kept.txt)
	$(FLOW_ROUTE_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_route.tcl \
	  RUN_LOG_NAME_STEM=5_1_trunks
	for session in 2 3; do \
	  test -f $(FLOW_RESULTS)/5_1_trunks_offenders.txt || exit 1; \
	  test -s $(FLOW_RESULTS)/5_1_trunks_offenders.txt || break; \
	  TRUNK_NARROW=$(FLOW_RESULTS)/5_1_trunks_narrow.txt TRUNK_KEPT=$(FLOW_RESULTS)/5_1_trunks_kept.txt \
	    $(FLOW_ROUTE_ORFS) NUM_CORES=$(ROUTE_CORES) run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunks_$$session || exit 1; \
	done
	$(FLOW_ROUTE_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell \
	  do-5_route do-5_route.sdc
	touch $@

$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/route.done FORCE
	$(call update_hash,$(FLOW_FINAL_INPUTS))

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash
	$(FLOW_LAYOUT_ORFS) do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report do-gds
	touch $@

# ECO ON THE ROUTED DATABASE
# Repairs setup and hold on the extracted parasitics, routes again only the
# nets whose pins changed, and writes the result as its own variant.
# It reads the slow and fast SPEF of sign-off's own extraction, which
# `make signoff` writes to FLOW_ECO_INPUT first.
FLOW_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/rosefinch_pfs/eco
FLOW_ECO_INPUT ?= $(FLOW_ROOT)/build/signoff/eco_input
FLOW_ECO_SPEF := $(FLOW_ECO_INPUT)/parasitics
# flow-eco-only runs on the routed database as it stands: `make signoff`
# builds the flow first and then calls it, so that a stage script edited
# while the flow runs cannot start the flow again from that stage before the
# ECO (which happened in run 18).
.PHONY: flow-eco flow-eco-only
flow-eco: $(FLOW_STAMPS)/final.done
	$(MAKE) --no-print-directory flow-eco-only

# $(call eco_stage,VARIANT,INPUT_RESULTS,SPEF_DIR,SCRIPT): a run script on
# the input variant's final layout, with sign-off's extraction of that
# layout, into VARIANT, then its report and GDS
FLOW_RESULTS_ROOT := $(FLOW_BUILD)/results/asap7/rosefinch_pfs
define eco_stage
	test -f $(2)/6_final.odb
	mkdir -p $(FLOW_RESULTS_ROOT)/$(1)
	cp $(addprefix $(2)/6_final.,odb sdc spef) $(FLOW_RESULTS_ROOT)/$(1)/
	cp $(3)/SS.spef $(FLOW_RESULTS_ROOT)/$(1)/signoff_SS.spef
	cp $(3)/FF.spef $(FLOW_RESULTS_ROOT)/$(1)/signoff_FF.spef
	$(FLOW_LAYOUT_ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ROUTE_CORES) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/$(4).tcl RUN_LOG_NAME_STEM=6_$(4)
	$(FLOW_LAYOUT_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

flow-eco-only:
	$(call eco_stage,eco,$(FLOW_RESULTS),$(FLOW_ECO_SPEF),eco)

# ECO FIX ON THE ECO'S LAYOUT
# A local repair (eco_fix.tcl) on sign-off's extraction of the ECO's own
# layout, which `make signoff` writes to FLOW_FIX_INPUT first; the result is
# the variant fix.
FLOW_FIX_INPUT ?= $(FLOW_ROOT)/build/signoff/fix_input
FLOW_FIX_SPEF := $(FLOW_FIX_INPUT)/parasitics
.PHONY: flow-fix-only
flow-fix-only:
	$(call eco_stage,fix,$(FLOW_ECO_RESULTS),$(FLOW_FIX_SPEF),eco_fix)

# A second round of the same repair on sign-off's extraction of the first
# round's layout, so that the cells and nets that the first round made are
# timed on their routed wires too; the result is the variant fix2.
FLOW_FIX2_INPUT ?= $(FLOW_ROOT)/build/signoff/fix2_input
FLOW_FIX2_SPEF := $(FLOW_FIX2_INPUT)/parasitics
.PHONY: flow-fix2-only
flow-fix2-only:
	$(call eco_stage,fix2,$(FLOW_RESULTS_ROOT)/fix,$(FLOW_FIX2_SPEF),eco_fix)

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own, and the slow
# corner's session also writes the netlist, the LEF and the scan DEF. The
# parasitics are the last whole sign-off run's extraction of the same layout,
# SS for the slow session and FF for the fast one, and go into the views
# too. Each mode's constraints are written as plain SDC in a session of
# their own (views_sdc.tcl).
FLOW_VIEWS := $(FLOW_ROOT)/build/views
FLOW_VIEWS_SPEF ?= $(FLOW_ROOT)/build/signoff/rosefinch_pfs/parasitics
.PHONY: flow-views
flow-views:
	test -f $(FLOW_RESULTS)/6_final.odb
	test -f $(FLOW_VIEWS_SPEF)/SS.spef -a -f $(FLOW_VIEWS_SPEF)/FF.spef
	rm -rf $(FLOW_VIEWS)
	mkdir -p $(FLOW_VIEWS)
	for pair in WC:SS BC:FF; do \
	  corner=$${pair%:*}; spef=$${pair#*:}; \
	  $(FLOW_LAYOUT_ORFS) CORNERS=$$corner VIEWS_DIR=$(FLOW_VIEWS) VIEWS_SPEF=$(FLOW_VIEWS_SPEF)/$$spef.spef run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  cp $(FLOW_VIEWS_SPEF)/$$spef.spef $(FLOW_VIEWS)/rosefinch_pfs_$$spef.spef || exit 1; \
	done
	for mode in func shift; do \
	  $(FLOW_LAYOUT_ORFS) CORNERS=WC VIEWS_DIR=$(FLOW_VIEWS) VIEWS_SPEF=$(FLOW_VIEWS_SPEF)/SS.spef VIEWS_MODE=$$mode \
	    VIEWS_MODE_SDC=$(FLOW_ROOT)/flow/constraints/rosefinch_pfs_$$mode.sdc run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/rosefinch_pfs.gds

# REPORTS ON THE PLACED DATABASE
# These read the database as it stands, without running the flow first.
FLOW_RUN = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

flow-report:
	$(call FLOW_RUN,place_report)

flow-image:
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_image.tcl RUN_LOG_NAME_STEM=place_image \
	  OR_ARGS=-gui QT_QPA_PLATFORM=offscreen

flow-route-image:
	$(FLOW_LAYOUT_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_image.tcl RUN_LOG_NAME_STEM=route_image \
	  OR_ARGS=-gui QT_QPA_PLATFORM=offscreen
