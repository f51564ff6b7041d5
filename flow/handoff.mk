# Hand-off views for chip integration

HANDOFF_NAME = biarritz_seq
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_DB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES = func shift
HANDOFF_OBSTRUCTED = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

HANDOFF_VIEWS = $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME).spef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_%.lib) $(HANDOFF_MODES:%=$(HANDOFF_NAME)_%.sdc) \
  $(HANDOFF_NAME)_west.pins $(HANDOFF_NAME)_east.pins $(HANDOFF_NAME)_south.pins

# Sessions run in a work area of their own, so that they never write into
# the flow's, and on four threads.
HANDOFF_RUN = HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
  $(call ORFS_RUN,$(1)) WORK_HOME=$(abspath $(HANDOFF_WORK)) NUM_CORES=4

.PHONY: handoff handoff-check handoff-selftest

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_NAME),$(HANDOFF_VIEWS),$(HANDOFF_OBSTRUCTED))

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

# Timing models in functional mode, one session a corner. With several
# corners loaded, the fast model gets the slow clock-to-output delays.
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_NAME).v flow/write_timing_model.tcl flow/handoff_session.tcl \
  constraints/func.sdc constraints/common.sdc
	HANDOFF_SDC=constraints/func.sdc $(call HANDOFF_RUN,flow/write_timing_model.tcl) \
	  CORNERS=$* RUN_LOG_NAME_STEM=write_timing_model_$*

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
