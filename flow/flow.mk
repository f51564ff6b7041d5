# Physical flow on OpenROAD-flow-scripts, one database per stage

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/biarritz_seq/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/biarritz_seq/base
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/biarritz_seq/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK))
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

.PHONY: setup synth floorplan place cts grt route eco finish check-floorplan check-floorplan-selftest check-place-selftest FORCE

# Each stage depends on a digest of its inputs and of the stage before it
# (flow/stamp.sh). The flow's own date checks are bypassed with its do-
# targets, so a new checkout or a touched file redoes nothing.
STAGE_INPUTS_synth = $(FLOW_WORK)/macros.mk $(sort $(wildcard rtl/*.sv)) constraints/flow.sdc \
  constraints/common.sdc flow/config.mk:common flow/config.mk:design flow/config.mk:synthesis
STAGE_INPUTS_floorplan = $(FLOW_STAMPS)/synth.sha flow/config.mk:floorplan flow/floorplan.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/tracks.tcl flow/pdn.tcl
STAGE_INPUTS_place = $(FLOW_STAMPS)/floorplan.sha flow/config.mk:placement flow/scan_stitch.tcl \
  flow/supplies.tcl
STAGE_INPUTS_cts = $(FLOW_STAMPS)/place.sha flow/config.mk:clock\ tree flow/clock_tree.tcl flow/post_cts.tcl \
  flow/parasitics.tcl
STAGE_INPUTS_grt = $(FLOW_STAMPS)/cts.sha flow/config.mk:routing flow/grt_setup.tcl flow/parasitics.tcl
STAGE_INPUTS_route = $(FLOW_STAMPS)/grt.sha flow/config.mk:detailed\ routing
STAGE_INPUTS_eco = $(FLOW_STAMPS)/route.sha flow/config.mk:repair flow/eco.tcl flow/parasitics.tcl \
  flow/grt_setup.tcl flow/config.mk:fill flow/decap.tcl
STAGE_INPUTS_finish = $(FLOW_STAMPS)/eco.sha

$(FLOW_STAMPS)/synth.sha: $(FLOW_WORK)/macros.mk FORCE
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha FORCE
$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha FORCE
$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha FORCE
$(FLOW_STAMPS)/grt.sha: $(FLOW_STAMPS)/cts.sha FORCE
$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/grt.sha FORCE
$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/route.sha FORCE
$(FLOW_STAMPS)/finish.sha: $(FLOW_STAMPS)/eco.sha FORCE

$(FLOW_STAMPS)/%.sha:
	@FLOW_WORK=$(FLOW_WORK) bash flow/stamp.sh $@ $(STAGE_INPUTS_$*)

# macro list
setup: $(FLOW_WORK)/macros.mk

$(FLOW_WORK)/macros.mk: flow/setup.sh
	bash flow/setup.sh $@

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	@grep -A3 "Chip area" $(FLOW_REPORTS)/synth_stat.txt | head -4

# floorplan, scan replacement, macros, pins and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# global placement, scan stitching, repair and legal placement
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/place_timing.rpt
	$(call ORFS_RUN,flow/check_place.tcl)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-place

$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl
	$(call ORFS_RUN,flow/report_place.tcl)

# Clock trees come from flow/clock_tree.tcl in place of the flow's tree
# builder. Setup and hold are then repaired against the built tree.
cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_REPORTS)/4_cts_timing.rpt

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	rm -f $(FLOW_RESULTS)/4_*cts*.odb $(FLOW_RESULTS)/4_cts.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts

$(FLOW_REPORTS)/4_cts_timing.rpt: $(FLOW_RESULTS)/4_cts.odb flow/report_stage.tcl
	REPORT_STAGE=4_cts REPORT_PARASITICS=placement $(call ORFS_RUN,flow/report_stage.tcl)

# global routing with repair and antenna diodes
grt: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_REPORTS)/5_1_grt_timing.rpt

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-grt

$(FLOW_REPORTS)/5_1_grt_timing.rpt: $(FLOW_RESULTS)/5_1_grt.odb flow/report_stage.tcl
	REPORT_STAGE=5_1_grt REPORT_PARASITICS=global_routing $(call ORFS_RUN,flow/report_stage.tcl)

# Detailed routing and antenna repair. The router's database is kept as
# 5_2_routed.odb, because the eco rule writes its last round over
# 5_2_route.odb.
route: $(FLOW_RESULTS)/5_2_routed.odb

$(FLOW_RESULTS)/5_2_routed.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@

# Repair against extracted parasitics runs one session a round (flow/eco.tcl),
# outside the router's session, where a round crashed (run r12). Round N reads
# 5_2_eco_<N-1>.odb and writes 5_2_eco_<N>.odb only if it repaired, so the
# rounds end at the first that writes nothing. The last database written goes
# on to the fill cells.
eco: $(FLOW_RESULTS)/5_route.odb $(FLOW_REPORTS)/5_route_timing.rpt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_routed.odb $(FLOW_STAMPS)/eco.sha
	rm -f $(FLOW_RESULTS)/5_2_eco_*
	cp $(FLOW_RESULTS)/5_2_routed.odb $(FLOW_RESULTS)/5_2_eco_0.odb
	@set -e; round=1; last=0; \
	while true; do \
	  ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_session_$$round; \
	  test -f $(FLOW_RESULTS)/5_2_eco_$$round.odb || break; \
	  last=$$round; round=$$((round + 1)); \
	done; \
	echo "eco: $$last repair rounds"; \
	cp $(FLOW_RESULTS)/5_2_eco_$$last.odb $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_REPORTS)/5_route_timing.rpt: $(FLOW_RESULTS)/5_route.odb flow/report_stage.tcl
	REPORT_STAGE=5_route REPORT_PARASITICS=extraction $(call ORFS_RUN,flow/report_stage.tcl)

# final database, netlist and GDS
finish: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish.sha
	$(ORFS) do-finish
	$(ORFS) do-gds

# floorplan and scan targets on the placed database
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(call ORFS_RUN,scripts/check_floorplan.tcl)

# The check must report each fault that its self-test plants.
# The placement check without the reset ports' bound must report the
# synchronizer input of u_csr_reset as unconstrained.
check-place-selftest: $(FLOW_RESULTS)/3_place.odb
	@if CHECK_PLACE_PERTURB=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_selftest \
	  >/dev/null 2>&1; then \
	  echo "check-place-selftest: the check passed without the reset bound"; exit 1; \
	fi
	@grep -q '^FAIL check_setup: unconstrained endpoint u_csr_reset.sync1' $(FLOW_LOGS)/check_place_selftest.log || \
	  { echo "check-place-selftest: no failure for u_csr_reset.sync1"; exit 1; }
	@echo "check-place-selftest: the unbounded synchronizer input was reported"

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
