# Hand-off views for chip integration

HANDOFF_NAME = biarritz_seq
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_DB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES = func shift
HANDOFF_OBSTRUCTED = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

# Sign-off extracts with the kit's nominal rules and reads the capacitance
# 1.12 times at the slow corner and 0.88 times at the fast one, by the
# SPEF's unit. Each model is written, and its arcs timed, on a copy of the
# hand-off SPEF with that corner's unit.
HANDOFF_CAPACITANCE_slow = 1.12
HANDOFF_CAPACITANCE_typ = 1
HANDOFF_CAPACITANCE_fast = 0.88
HANDOFF_CORNER_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/$(HANDOFF_NAME)_%.spef)

HANDOFF_VIEWS = $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME).spef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_%.lib) $(HANDOFF_MODES:%=$(HANDOFF_NAME)_%.sdc) \
  $(HANDOFF_NAME)_west.pins $(HANDOFF_NAME)_east.pins $(HANDOFF_NAME)_south.pins

# Sessions run in a work area of their own, so that they never write into
# the flow's, and on four threads.
HANDOFF_RUN = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  $(call ORFS_RUN,$(1)) WORK_HOME=$(abspath $(HANDOFF_WORK)) NUM_CORES=4

.PHONY: handoff handoff-check handoff-selftest handoff-arcs handoff-arcs-selftest handoff-corners \
  handoff-corners-selftest handoff-latency

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_CORNER_SPEFS)
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_NAME),$(HANDOFF_VIEWS),$(HANDOFF_OBSTRUCTED))
	@$(handoff_arcs)
	@$(handoff_corners)

# the views already written, without rebuilding them
handoff-check:
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_NAME),$(HANDOFF_VIEWS),$(HANDOFF_OBSTRUCTED))

# the finish step writes the database beside the GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.gds ;

$(HANDOFF_WORK)/macros.mk: $(FLOW_WORK)/macros.mk
	mkdir -p $(@D)
	cp $< $@

# layout
$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# abstract, netlist, parasitics and pin order, from one session
$(addprefix $(HANDOFF_DIR)/$(HANDOFF_NAME),.lef .v .spef _west.pins _east.pins _south.pins) &: \
  $(HANDOFF_DB) $(HANDOFF_WORK)/macros.mk flow/write_views.tcl
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/$(HANDOFF_NAME).spef
	$(call HANDOFF_RUN,flow/write_views.tcl)

# The hand-off SPEF with its capacitance unit set to one corner's factor,
# made again when this file changes, since it holds the factors. The recipe
# fails unless it finds the nominal unit line. A placed database has no
# SPEF, and its sessions estimate the parasitics instead.
define handoff_scale_spef
if test -f $(1); then \
  awk -v unit="*C_UNIT $(2) PF" 'found == 0 && $$0 == "*C_UNIT 1 PF" {print unit; found = 1; next} \
    {print} END {exit !found}' $(1) > $(3).part \
    || { echo "FAIL $(1) holds no *C_UNIT 1 PF line"; rm -f $(3).part; exit 1; }; \
  mv $(3).part $(3); \
else \
  echo "handoff: no $(1), so the sessions estimate parasitics"; \
fi
endef

$(HANDOFF_WORK)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_DIR)/$(HANDOFF_NAME).spef flow/handoff.mk
	mkdir -p $(@D)
	@$(call handoff_scale_spef,$<,$(HANDOFF_CAPACITANCE_$*),$@)

# Timing models in functional mode, one session a corner. With several
# corners loaded, the fast model gets the slow clock-to-output delays.
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_WORK)/$(HANDOFF_NAME)_%.spef \
  flow/write_timing_model.tcl flow/handoff_session.tcl constraints/func.sdc constraints/common.sdc
	HANDOFF_SDC=constraints/func.sdc HANDOFF_SPEF=$(abspath $(HANDOFF_WORK))/$(HANDOFF_NAME)_$*.spef \
	  $(call HANDOFF_RUN,flow/write_timing_model.tcl) CORNERS=$* RUN_LOG_NAME_STEM=write_timing_model_$*

# mode constraints, with the port delays' reference pins taken on this layout
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: $(HANDOFF_DIR)/$(HANDOFF_NAME).v flow/write_sdc.tcl flow/handoff_session.tcl \
  constraints/%.sdc constraints/common.sdc
	HANDOFF_SDC=constraints/$*.sdc HANDOFF_MODE=$* $(call HANDOFF_RUN,flow/write_sdc.tcl) \
	  RUN_LOG_NAME_STEM=write_sdc_$*

# The check takes a folder, the design name, the view files and the layers
# to obstruct. Every file must be there and not empty, the pins of each LEF,
# Liberty and pin order file must equal the netlist's ports bit by bit, and
# a LEF must obstruct exactly the layers given.
define handoff_check
set -u; export LC_ALL=C; \
folder=$(1); name=$(2); failures=0; \
lists=$$(mktemp -d); \
fail() { echo "FAIL $$*"; failures=$$((failures + 1)); }; \
compare() { \
  comm -23 $$lists/netlist $$lists/$$1 | sed "s/^/FAIL $$1: no pin for port /"; \
  comm -13 $$lists/netlist $$lists/$$1 | sed "s/^/FAIL $$1: pin of no port /"; \
  cmp -s $$lists/netlist $$lists/$$1 || failures=$$((failures + 1)); \
}; \
for file in $(3); do \
  test -s $$folder/$$file || fail "$$file is missing or empty"; \
done; \
if test -s $$folder/$$name.v; then \
  awk '/^module /{top = 1} \
    top && $$1 ~ /^(input|output|inout)$$/ { \
      sub(/;.*/, ""); \
      if ($$2 ~ /^\[/) { \
        split(substr($$2, 2, length($$2) - 2), range, ":"); \
        low = range[1] < range[2] ? range[1] : range[2]; \
        high = range[1] < range[2] ? range[2] : range[1]; \
        for (bit = low; bit <= high; bit++) print $$3 "[" bit "]"; \
      } else print $$2; \
    } \
    /^endmodule/{exit}' $$folder/$$name.v | sort > $$lists/netlist; \
  test -s $$lists/netlist || fail "$$name.v has no ports"; \
  for file in $(3); do \
    test -s $$folder/$$file || continue; \
    case $$file in \
    *.lef) \
      awk '$$1 == "PIN" {pin = $$2; supply = 0} \
        $$1 == "USE" && ($$2 == "POWER" || $$2 == "GROUND") {supply = 1} \
        $$1 == "END" && $$2 == pin {if (!supply) print pin; pin = ""}' \
        $$folder/$$file | sort > $$lists/$$file; \
      compare $$file; \
      layers=$$(awk '$$1 == "OBS" {inside = 1} inside && $$1 == "LAYER" {print $$2} \
        inside && $$1 == "END" {inside = 0}' $$folder/$$file | sort -u | xargs); \
      test "$$layers" = "$(sort $(4))" || fail "$$file obstructs $$layers, not $(sort $(4))";; \
    *.lib) \
      sed -n 's/^ *pin *( *"\{0,1\}\([^")]*\)"\{0,1\} *).*/\1/p' $$folder/$$file \
        | sort > $$lists/$$file; \
      compare $$file;; \
    esac; \
  done; \
  pins="$(filter %.pins,$(3))"; \
  if test -n "$$pins"; then \
    cat $$(for file in $$pins; do echo $$folder/$$file; done) 2>/dev/null \
      | awk '!/^#/ {print $$1}' | sort > $$lists/pin_order; \
    compare pin_order; \
    for edge in west:in_ east:out_; do \
      file=$${name}_$${edge%%:*}.pins; \
      test -s $$folder/$$file || continue; \
      awk '!/^#/ {print $$1}' $$folder/$$file | sort > $$lists/$$file; \
      grep "^$${edge#*:}" $$lists/netlist | cmp -s - $$lists/$$file \
        || fail "$$file holds other ports than $${edge#*:}*"; \
    done; \
  fi; \
else \
  fail "no netlist $$name.v to compare the pins with"; \
fi; \
rm -rf $$lists; \
if test $$failures -gt 0; then \
  echo "handoff: $$failures failures in $$folder"; exit 1; \
fi; \
echo "handoff: $(words $(3)) views in $$folder, pins equal to the netlist's ports"
endef

# The check must report the pin that each planted view leaves out or adds.
handoff-selftest:
	@mkdir -p $(HANDOFF_WORK)
	@if ($(call handoff_check,tests/cases/handoff,handoff_case,handoff_case.v handoff_case.lef \
	  handoff_case_slow.lib,$(HANDOFF_OBSTRUCTED))) > $(HANDOFF_WORK)/selftest.log; then \
	  echo "handoff-selftest: the check passed bad views"; exit 1; \
	fi
	@cat $(HANDOFF_WORK)/selftest.log
	@for fault in "handoff_case.lef: no pin for port in_data\[2\]" \
	  "handoff_case_slow.lib: pin of no port in_error"; do \
	  grep -q "^FAIL $$fault$$" $(HANDOFF_WORK)/selftest.log || \
	    { echo "handoff-selftest: no failure for $$fault"; exit 1; }; \
	done
	@test $$(grep -c "^FAIL" $(HANDOFF_WORK)/selftest.log) -eq 2 || \
	  { echo "handoff-selftest: failures beyond the two planted ones"; exit 1; }
	@echo "handoff-selftest: both planted faults reported, and nothing else"

# Timing models against the block

# Arcs of each model timed again on the block, as kind:port:clock port
HANDOFF_ARCS = setup:in_valid:clk hold:in_data[0]:clk clock_to_output:out_valid:clk \
  clock_to_output:out_data[0]:clk setup:s_axi_awvalid:s_axi_aclk clock_to_output:s_axi_rvalid:s_axi_aclk

# A model is written from the netlist and corner SPEF that the block is
# timed on here, so the two should agree to the error of interpolating an
# output table at the pin's own load (0.00012 ns on run r20). Wrong fast
# models written from the same database missed an arc by 0.0009 to 2.1 ns
# with the slow corner loaded as well, and by 0.003 to 0.078 ns with the
# driving cells kept. At 0.002 ns, 11 and 12 of their 12 arcs fail.
HANDOFF_ARC_TOLERANCE = 0.002

# One session a corner on the views already written, then the comparison.
# A session that fails leaves no figures, and the comparison fails on that.
define handoff_arcs
failed=0; for corner in $(HANDOFF_CORNERS); do \
  figures=$(abspath $(HANDOFF_WORK))/model_arcs_$$corner.txt; \
  rm -f $$figures; \
  HANDOFF_SDC=constraints/func.sdc HANDOFF_ARCS="$(HANDOFF_ARCS)" HANDOFF_FIGURES=$$figures \
    HANDOFF_SPEF=$(abspath $(HANDOFF_WORK))/$(HANDOFF_NAME)_$$corner.spef \
    $(call HANDOFF_RUN,scripts/time_model_arcs.tcl) CORNERS=$$corner \
    RUN_LOG_NAME_STEM=time_model_arcs_$$corner > $${figures%.txt}.log 2>&1 || \
    echo "FAIL model arcs: the $$corner session failed, see $${figures%.txt}.log"; \
  $(HANDOFF_PYTHON) scripts/check_model_arcs.py $(HANDOFF_DIR)/$(HANDOFF_NAME)_$$corner.lib $$figures \
    --tolerance $(HANDOFF_ARC_TOLERANCE) --arcs "$(HANDOFF_ARCS)" || failed=$$((failed + 1)); \
done; \
if test $$failed -gt 0; then \
  echo "handoff-arcs: $$failed of $(words $(HANDOFF_CORNERS)) models failed the comparison"; exit 1; \
fi
endef

handoff-arcs: $(HANDOFF_WORK)/macros.mk $(HANDOFF_CORNER_SPEFS)
	@$(handoff_arcs)

# The self-test needs no database. The planted case is run r20's fast model
# cut to the compared arcs, with the figures timed on that run. It must
# pass as it is. The altered copy counts the setup uncertainty into one
# setup arc, carries the slow corner's clock-to-output table for out_valid,
# moves one hold arc by 0.0025 ns and another by 0.0015 ns, and relates
# s_axi_rvalid to clk. The check must report every change but the one
# within tolerance.
ARCS_CASE = tests/cases/handoff/arcs_case_fast
ARCS_PLANTS = -e 's/values("-0.00383")/values("0.25617")/' \
  -e 's/values("1.38255,1.42585,1.45378,1.49969,1.57631,1.70395,1.91648")/values("2.84353,2.94743,3.01546,3.12798,3.31575,3.62852,4.14995")/' \
  -e 's/values("0.68501")/values("0.68751")/' \
  -e 's/values("0.68816")/values("0.68966")/' \
  -e '/pin("s_axi_rvalid")/,/^    }/s/related_pin : "s_axi_aclk"/related_pin : "clk"/'
ARCS_FAULTS = "setup in_valid clk rise" "clock_to_output out_valid clk rise" "hold in_data[0] clk rise" \
  "clock_to_output s_axi_rvalid s_axi_aclk rise" "clock_to_output s_axi_rvalid s_axi_aclk fall"

handoff-arcs-selftest:
	@mkdir -p $(HANDOFF_WORK)
	@$(HANDOFF_PYTHON) scripts/check_model_arcs.py $(ARCS_CASE).lib $(ARCS_CASE).txt \
	  --tolerance $(HANDOFF_ARC_TOLERANCE) --arcs "$(HANDOFF_ARCS)" > $(HANDOFF_WORK)/arcs_selftest.log || \
	  { cat $(HANDOFF_WORK)/arcs_selftest.log; echo "handoff-arcs-selftest: the check failed the model as written"; exit 1; }
	@echo "as written: $$(tail -n 1 $(HANDOFF_WORK)/arcs_selftest.log)"
	@sed $(ARCS_PLANTS) $(ARCS_CASE).lib > $(HANDOFF_WORK)/arcs_case_fast.lib
	@if $(HANDOFF_PYTHON) scripts/check_model_arcs.py $(HANDOFF_WORK)/arcs_case_fast.lib $(ARCS_CASE).txt \
	  --tolerance $(HANDOFF_ARC_TOLERANCE) --arcs "$(HANDOFF_ARCS)" > $(HANDOFF_WORK)/arcs_selftest.log; then \
	  cat $(HANDOFF_WORK)/arcs_selftest.log; echo "handoff-arcs-selftest: the check passed a wrong model"; exit 1; \
	fi
	@cat $(HANDOFF_WORK)/arcs_selftest.log
	@planted=0; for fault in $(ARCS_FAULTS); do \
	  awk -v fault="$$fault" '$$1 == "FAIL" && $$2 " " $$3 " " $$4 " " $$5 == fault {found = 1} \
	    END {exit !found}' $(HANDOFF_WORK)/arcs_selftest.log || \
	    { echo "handoff-arcs-selftest: no failure for $$fault"; exit 1; }; \
	  planted=$$((planted + 1)); \
	done; \
	test $$(awk '$$1 == "FAIL" && $$2 != "model"' $(HANDOFF_WORK)/arcs_selftest.log | wc -l) -eq $$planted || \
	  { echo "handoff-arcs-selftest: failures beyond the planted ones"; exit 1; }
	@echo "handoff-arcs-selftest: every planted fault reported, the change within tolerance passed"

# Models against sign-off's parasitics at each corner

# Clock tree paths of both clocks, and for each interface of the interface
# document an input's setup and hold and an output's delay: ingress, egress,
# the AXI4-Lite port with its interrupt, the scan chains of either clock, and
# the resets, whose one arc is the setup of their release.
HANDOFF_CORNER_ARCS = min_latency:clk:clk max_latency:clk:clk \
  min_latency:s_axi_aclk:s_axi_aclk max_latency:s_axi_aclk:s_axi_aclk \
  setup:in_data[0]:clk hold:in_data[0]:clk clock_to_output:in_ready:clk \
  setup:out_ready:clk hold:out_ready:clk clock_to_output:out_valid:clk \
  setup:s_axi_wdata[0]:s_axi_aclk hold:s_axi_wdata[0]:s_axi_aclk \
  clock_to_output:s_axi_rvalid:s_axi_aclk clock_to_output:irq:s_axi_aclk \
  setup:scan_in[0]:clk hold:scan_in[0]:clk clock_to_output:scan_out[0]:clk \
  setup:scan_in[7]:s_axi_aclk hold:scan_in[7]:s_axi_aclk clock_to_output:scan_out[7]:s_axi_aclk \
  release:rst_n:clk:rise release:s_axi_aresetn:s_axi_aclk:rise

# On run r34's database the models written at their corner's capacitance
# agree with the block to 0.0002 ns, and the nominal slow and fast models
# miss 36 and 28 of the 42 figures by up to 0.175 ns (trial r36).
HANDOFF_CORNER_TOLERANCE = 0.01

# Each session reads a copy of the hand-off SPEF that the check scales
# itself, in a folder of its own, and never the model writer's copy, so a
# model written from another extraction differs from the block. The copy
# is removed after its session. The check keeps its own list of sign-off's
# factors, so that a wrong factor of the model writer shows too.
HANDOFF_CHECK_CAPACITANCE = slow:1.12 typ:1 fast:0.88

define handoff_corners
failed=0; folder=$(abspath $(HANDOFF_WORK))/corner_check; mkdir -p $$folder; \
for pair in $(HANDOFF_CHECK_CAPACITANCE); do \
  corner=$${pair%%:*}; factor=$${pair#*:}; \
  figures=$$folder/figures_$$corner.txt; spef=$$folder/$(HANDOFF_NAME)_$$corner.spef; \
  rm -f $$figures; \
  ($(call handoff_scale_spef,$(HANDOFF_DIR)/$(HANDOFF_NAME).spef,$$factor,$$spef)) && \
  HANDOFF_SDC=constraints/func.sdc HANDOFF_ARCS="$(HANDOFF_CORNER_ARCS)" HANDOFF_FIGURES=$$figures \
    HANDOFF_SPEF=$$spef $(call HANDOFF_RUN,scripts/time_model_arcs.tcl) CORNERS=$$corner \
    RUN_LOG_NAME_STEM=corner_check_$$corner > $${figures%.txt}.log 2>&1 || \
    echo "FAIL corner check: the $$corner session failed, see $${figures%.txt}.log"; \
  rm -f $$spef; \
  $(HANDOFF_PYTHON) scripts/check_model_arcs.py $(HANDOFF_DIR)/$(HANDOFF_NAME)_$$corner.lib $$figures \
    --tolerance $(HANDOFF_CORNER_TOLERANCE) --label "corner check" --arcs "$(HANDOFF_CORNER_ARCS)" || failed=$$((failed + 1)); \
done; \
if test $$failed -gt 0; then \
  echo "handoff-corners: $$failed of $(words $(HANDOFF_CORNERS)) models differ from the block at their corner"; exit 1; \
fi
endef

handoff-corners: $(HANDOFF_WORK)/macros.mk
	@$(handoff_corners)

# The self-test needs no database. Its case is run r34's slow and fast
# models cut to the compared arcs, as r34 wrote them from the nominal
# extraction and as written again at each corner's capacitance (run r36),
# with the block's figures that this check timed on r36. The check must pass
# the models of r36 and fail those of r34 on the latest clk arrival.
CORNERS_CASE = tests/cases/handoff/corners_case
CORNERS_FAULTS = "max_latency clk clk rise"

handoff-corners-selftest:
	@mkdir -p $(HANDOFF_WORK)
	@for corner in slow fast; do \
	  log=$(HANDOFF_WORK)/corners_selftest_$$corner.log; \
	  $(HANDOFF_PYTHON) scripts/check_model_arcs.py $(CORNERS_CASE)_$$corner.lib $(CORNERS_CASE)_$$corner.txt \
	    --tolerance $(HANDOFF_CORNER_TOLERANCE) --label "corner check" --arcs "$(HANDOFF_CORNER_ARCS)" > $$log || \
	    { cat $$log; echo "handoff-corners-selftest: the check failed the $$corner model of run r36"; exit 1; }; \
	  echo "$$corner, run r36: $$(tail -n 1 $$log)"; \
	  if $(HANDOFF_PYTHON) scripts/check_model_arcs.py $(CORNERS_CASE)_nominal_$$corner.lib \
	    $(CORNERS_CASE)_$$corner.txt --tolerance $(HANDOFF_CORNER_TOLERANCE) --label "corner check" --arcs "$(HANDOFF_CORNER_ARCS)" > $$log; then \
	    cat $$log; echo "handoff-corners-selftest: the check passed the nominal $$corner model of run r34"; exit 1; \
	  fi; \
	  echo "$$corner, run r34: $$(tail -n 1 $$log)"; \
	  for fault in $(CORNERS_FAULTS); do \
	    awk -v fault="$$fault" '$$1 == "FAIL" && $$2 " " $$3 " " $$4 " " $$5 == fault {found = 1} \
	      END {exit !found}' $$log || \
	      { cat $$log; echo "handoff-corners-selftest: no failure for $$fault at $$corner"; exit 1; }; \
	  done; \
	done
	@echo "handoff-corners-selftest: the models of r36 passed and the nominal ones failed at both corners"

# the clock latency table of the integration notes, from the models
handoff-latency:
	@$(HANDOFF_PYTHON) scripts/model_latency.py $(foreach corner,slow typ fast,$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(corner).lib)
