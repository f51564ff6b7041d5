# Own sign-off checks on the final netlist, database and GDS

CHECKS_DIR = build/checks
SELFTEST_DIR = $(CHECKS_DIR)/selftest
CHECK_NETLIST = $(FLOW_RESULTS)/6_final.v
CHECK_SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
CHECK_ODB = $(FLOW_RESULTS)/6_final.odb
CHECK_GDS = $(FLOW_RESULTS)/6_final.gds
CHECK_PYTHON = $(or $(PYTHON_EXE),python3)
CHECK_MODELS = --models $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog \
  --models $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_THREADS = 4

CHECK_SPEF = $(HANDOFF_DIR)/$(HANDOFF_NAME).spef
CHECK_MARGIN_SESSIONS = func/slow func/typ func/fast shift/slow shift/typ shift/fast

OWN_CHECKS = check-scan check-xcheck check-layout check-withdrawn-macro check-topmetal2 check-clock-slew \
  check-trunk-rule check-margins
OWN_SELFTESTS = selftest-scan selftest-xcheck selftest-layout selftest-withdrawn-macro \
  selftest-topmetal2 selftest-clock-slew selftest-trunk-rule selftest-margins

.PHONY: own-checks own-checks-selftest own-checks-inputs $(OWN_CHECKS) $(OWN_SELFTESTS)

# The checks read the flow's final files and never start the flow.
own-checks-inputs:
	@for file in $(CHECK_NETLIST) $(CHECK_SYNTH_NETLIST) $(CHECK_ODB) $(CHECK_GDS) $(CHECK_SPEF); do \
	  test -s $$file || { echo "FAIL own checks: no $$file, the flow has not reached GDS"; exit 1; }; \
	done

# Every check runs, then the verdicts are listed and any failure fails the target.
own-checks: own-checks-inputs
	@rm -f $(CHECKS_DIR)/*.log
	@failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(CHECK_MAKE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "== own checks"; \
	for log in scan xcheck layout_slow layout_fast withdrawn_macro topmetal2 clock_slew trunk_rule \
	  $(subst /,_,$(CHECK_MARGIN_SESSIONS:%=margins_%)); do \
	  grep -h -E "^(PASS|FAIL) " $(CHECKS_DIR)/$$log.log 2>/dev/null | tail -n 1 | grep . || \
	    echo "FAIL $$log: no verdict in $(CHECKS_DIR)/$$log.log"; \
	done; \
	test $$failed -eq 0

# scan shift through every chain
check-scan:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; bash scripts/check_scan.sh $(CHECK_NETLIST) $(CHECKS_DIR)/scan 2>&1 | tee $(CHECKS_DIR)/scan.log

# control outputs after reset, four-state
check-xcheck:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; bash scripts/check_xcheck.sh $(CHECK_NETLIST) $(CHECKS_DIR)/xcheck 2>&1 | tee $(CHECKS_DIR)/xcheck.log

# utilization, insertion delay and skew, one session for each corner
check-layout:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(abspath $(CHECK_ODB)) \
	    $(call ORFS_RUN,scripts/check_layout.tcl) NUM_CORES=$(CHECK_THREADS) > $(CHECKS_DIR)/layout_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(layout:|PASS|FAIL)" $(CHECKS_DIR)/layout_$$corner.log || \
	    { echo "FAIL layout $$corner: no verdict in $(CHECKS_DIR)/layout_$$corner.log"; failed=1; }; \
	done; test $$failed -eq 0

# no 1024x64 SRAM in either netlist or the GDS
check-withdrawn-macro:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(CHECK_PYTHON) scripts/check_withdrawn_macro.py --netlist $(CHECK_SYNTH_NETLIST) \
	  --netlist $(CHECK_NETLIST) --gds $(CHECK_GDS) 2>&1 | tee $(CHECKS_DIR)/withdrawn_macro.log

# nothing on TopMetal2
check-topmetal2:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(CHECK_PYTHON) scripts/check_topmetal2.py $(CHECK_GDS) 2>&1 | tee $(CHECKS_DIR)/topmetal2.log

# no clock-path slew limit in the SDC
check-clock-slew:
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(CHECK_PYTHON) scripts/check_clock_slew.py $(wildcard constraints/*.sdc) 2>&1 | \
	  tee $(CHECKS_DIR)/clock_slew.log

# clock trunk nets with their non-default rule and double-width wire
check-trunk-rule:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_ODB=$(abspath $(CHECK_ODB)) $(call ORFS_RUN,scripts/check_trunk_rule.tcl) NUM_CORES=1 \
	  > $(CHECKS_DIR)/trunk_rule.log 2>&1; status=$$?; \
	grep -E "^(trunk rule:|PASS|FAIL)" $(CHECKS_DIR)/trunk_rule.log || \
	  { echo "FAIL trunk rule: no verdict in $(CHECKS_DIR)/trunk_rule.log"; exit 1; }; \
	test $$status -eq 0

# slew and capacitance margins at each corner and mode, sessions side by side
check-margins:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for session in $(CHECK_MARGIN_SESSIONS); do \
	  log=$(CHECKS_DIR)/margins_$${session%/*}_$${session#*/}.log; \
	  ( CHECK_MODE=$${session%/*} CHECK_CORNER=$${session#*/} CHECK_ODB=$(abspath $(CHECK_ODB)) \
	    CHECK_SPEF=$(abspath $(CHECK_SPEF)) $(call ORFS_RUN,scripts/check_margins.tcl) NUM_CORES=1 \
	    RUN_LOG_NAME_STEM=check_margins_$${session%/*}_$${session#*/} > $$log 2>&1 || echo "exit $$?" >> $$log ) & \
	done; wait; \
	for session in $(CHECK_MARGIN_SESSIONS); do \
	  log=$(CHECKS_DIR)/margins_$${session%/*}_$${session#*/}.log; \
	  grep -E "^(margins:|FAIL)" $$log | head -n 12; \
	  grep -q "^PASS " $$log && ! grep -q "^exit " $$log || failed=1; \
	  grep -E "^(PASS|FAIL) " $$log | tail -n 1 | grep . || \
	    { echo "FAIL margins $$session: no verdict in $$log"; failed=1; }; \
	done; test $$failed -eq 0

# Self-tests. Each check must fail on its bad input, and for the planted
# fault. Large bad inputs are written from the final netlist at run time.
own-checks-selftest: own-checks-inputs
	@failed=0; for test in $(OWN_SELFTESTS); do \
	  $(CHECK_MAKE) $$test || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "own-checks-selftest: $$failed self-tests did not see their fault"; exit 1; fi; \
	echo "own-checks-selftest: every check failed on its bad input"

$(SELFTEST_DIR)/inputs.done: $(CHECK_NETLIST) tests/cases/own_checks/make_bad_inputs.py scripts/check_scan_trace.py
	@mkdir -p $(SELFTEST_DIR)
	$(CHECK_PYTHON) tests/cases/own_checks/make_bad_inputs.py $(CHECK_NETLIST) $(SELFTEST_DIR) $(CHECK_MODELS)
	@touch $@

# $(call expect_failure,NAME,PATTERN,COMMAND): COMMAND must fail with a line matching PATTERN
expect_failure = if $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi; \
	grep -E -q "$(2)" $(SELFTEST_DIR)/$(1).log || \
	  { echo "$(1): the check failed, but not on the planted fault"; tail -n 3 $(SELFTEST_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$(grep -E "$(2)" $(SELFTEST_DIR)/$(1).log | head -n 1)"

selftest-scan: $(SELFTEST_DIR)/inputs.done
	@$(call expect_failure,scan_swapped,^FAIL scan trace: chain [0-7] breaks after,\
	  bash scripts/check_scan.sh $(SELFTEST_DIR)/scan_swapped.v $(SELFTEST_DIR)/scan_swapped)
	@$(call expect_failure,scan_stuck,^FAIL scan shift: 1 of 8 chains lose bits,\
	  bash scripts/check_scan.sh $(SELFTEST_DIR)/scan_stuck.v $(SELFTEST_DIR)/scan_stuck)

selftest-xcheck: $(SELFTEST_DIR)/inputs.done
	@$(call expect_failure,xsource,^irq unknown in,\
	  bash scripts/check_xcheck.sh $(SELFTEST_DIR)/xsource.v $(SELFTEST_DIR)/xsource)

selftest-layout: own-checks-inputs
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,layout_budgets,^FAIL layout slow: utilization .* over .*insertion .* over .*skew .* over,\
	  CHECK_CORNER=slow CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_UTILIZATION_MAX_PCT=1 CHECK_SKEW_MAX_NS=0 \
	  CHECK_INSERTION_MAX_NS=0 $(call ORFS_RUN,scripts/check_layout.tcl) NUM_CORES=$(CHECK_THREADS))
	@$(call expect_failure,layout_offset,^FAIL layout slow: .*clk u_window.u_w3_gate.u_cell offset .* stated \+1.000 ns,\
	  CHECK_CORNER=slow CHECK_ODB=$(abspath $(CHECK_ODB)) \
	  CHECK_OFFSETS="u_window.u_w3_gate.u_cell 1.0 u_window.u_stage_gate.u_cell 0.15 sram -0.25" \
	  $(call ORFS_RUN,scripts/check_layout.tcl) NUM_CORES=$(CHECK_THREADS))

selftest-withdrawn-macro: $(SELFTEST_DIR)/inputs.done
	@$(call expect_failure,withdrawn_netlist,withdrawn.v has 1 instances,\
	  $(CHECK_PYTHON) scripts/check_withdrawn_macro.py --netlist $(SELFTEST_DIR)/withdrawn.v --gds $(CHECK_GDS))
	@$(call expect_failure,withdrawn_gds,withdrawn.gds has 1 cells,\
	  $(CHECK_PYTHON) scripts/check_withdrawn_macro.py --netlist $(CHECK_NETLIST) --gds $(SELFTEST_DIR)/withdrawn.gds)

selftest-topmetal2: $(SELFTEST_DIR)/inputs.done
	@$(call expect_failure,topmetal2,^FAIL topmetal2: 1 shapes on layer 134,\
	  $(CHECK_PYTHON) scripts/check_topmetal2.py $(SELFTEST_DIR)/topmetal2.gds)

selftest-clock-slew:
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,clock_slew,^FAIL clock slew: set_max_transition -clock_path in,\
	  $(CHECK_PYTHON) scripts/check_clock_slew.py tests/cases/own_checks/clock_slew.sdc)

selftest-trunk-rule: own-checks-inputs
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,trunk_rule,^FAIL trunk rule: clknet_clkbuf_root has no clock_trunk rule,\
	  CHECK_TRUNK_PLANT=1 CHECK_ODB=$(abspath $(CHECK_ODB)) $(call ORFS_RUN,scripts/check_trunk_rule.tcl) NUM_CORES=1)

selftest-margins: own-checks-inputs
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,margins,^FAIL margins func/slow: .* less than 50.0% under,\
	  CHECK_MARGIN_PCT=50.0 CHECK_MODE=func CHECK_CORNER=slow CHECK_ODB=$(abspath $(CHECK_ODB)) \
	  CHECK_SPEF=$(abspath $(CHECK_SPEF)) $(call ORFS_RUN,scripts/check_margins.tcl) NUM_CORES=1)
