# Physical flow through global placement, on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/biarritz_seq/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/biarritz_seq/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/biarritz_seq/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK))
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

FLOW_RTL = $(wildcard rtl/*.sv)
FLOW_SDC = constraints/flow.sdc constraints/common.sdc
FLOW_FLOORPLAN_HOOKS = flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl \
  flow/tracks.tcl flow/pdn.tcl
FLOW_PLACE_HOOKS = flow/scan_stitch.tcl flow/supplies.tcl

.PHONY: setup synth floorplan place check-floorplan check-floorplan-selftest

# macro list
setup: $(FLOW_WORK)/macros.mk

$(FLOW_WORK)/macros.mk: flow/setup.sh
	bash flow/setup.sh $@

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_WORK)/macros.mk $(FLOW_RTL) $(FLOW_SDC) flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth
	@grep -A3 "Chip area" $(FLOW_REPORTS)/synth_stat.txt | head -4

# floorplan, scan replacement, macros, pins and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_FLOORPLAN_HOOKS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

# global placement, scan stitching, repair and legal placement
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/place_timing.rpt
	$(call ORFS_RUN,flow/check_place.tcl)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_PLACE_HOOKS)
	$(ORFS) clean_place
	$(ORFS) place

$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl
	$(call ORFS_RUN,flow/report_place.tcl)

# floorplan and scan targets on the placed database
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(call ORFS_RUN,scripts/check_floorplan.tcl)

# The check must report each fault that its self-test plants.
check-floorplan-selftest: $(FLOW_RESULTS)/3_place.odb
	@if CHECK_FLOORPLAN_PERTURB=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_selftest >/dev/null 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a bad database"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_LOGS)/check_floorplan_selftest.log
	@for fault in "macro: bank3 is R0" "pin: in_valid" "scan: chain [0-9] holds" "keep-out: u_links.u_link.u_sram"; do \
	  grep -q "^FAIL $$fault" $(FLOW_LOGS)/check_floorplan_selftest.log || \
	    { echo "check-floorplan-selftest: no failure for $$fault"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: every planted fault was reported"
