#!/bin/bash
# Writes the corner check's self-test case from two hand-off folders
set -euo pipefail

nominal=${1:?usage: make_corners_case.sh NOMINAL_HANDOFF CORNER_HANDOFF CORNER_FIGURES}
corner_models=${2:?usage: make_corners_case.sh NOMINAL_HANDOFF CORNER_HANDOFF CORNER_FIGURES}
figures=${3:?usage: make_corners_case.sh NOMINAL_HANDOFF CORNER_HANDOFF CORNER_FIGURES}
case_dir=$(dirname "$0")
python=${PYTHON_EXE:-python3}

# the ports of HANDOFF_CORNER_ARCS in flow/handoff.mk
ports="clk s_axi_aclk in_data[0] in_ready out_ready out_valid s_axi_wdata[0] s_axi_rvalid irq \
scan_in[0] scan_out[0] scan_in[7] scan_out[7] rst_n s_axi_aresetn"

# Run r34's models came from the nominal extraction at every corner. Run
# r36 wrote them again from the same views at each corner's capacitance,
# and timed the block on the check's own scaled copy of the SPEF.
for corner in slow fast; do
  "$python" "$case_dir/cut_model.py" "$nominal/biarritz_seq_$corner.lib" \
    "$case_dir/corners_case_nominal_$corner.lib" --ports "$ports" \
    --comment "Run r34's $corner model, from the nominal extraction, cut by make_corners_case.sh in this folder"
  "$python" "$case_dir/cut_model.py" "$corner_models/biarritz_seq_$corner.lib" \
    "$case_dir/corners_case_$corner.lib" --ports "$ports" \
    --comment "Run r36's $corner model, at the corner's capacitance, cut by make_corners_case.sh in this folder"
  {
    echo "# The corner check's figures of run r36 (figures_$corner.txt), copied by make_corners_case.sh in this folder"
    cat "$figures/figures_$corner.txt"
  } > "$case_dir/corners_case_$corner.txt"
done
