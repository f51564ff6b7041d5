#!/bin/bash
# Decap cells against the kit's DRC decks (run r35)
#
#   run.sh pairs [OUT]          each decap beside each master of masters.txt, both
#                               sides, both row orientations, the decap as filler
#                               placement puts it and mirrored; the kit's main deck
#                               (front end deep, back end flat) and its extra rules,
#                               one thread each; fails on a marker at an abutment,
#                               and unless M1.b marks all 16 pairs of the planted
#                               neighbour (a Via1 enclosure touching its edge)
#   run.sh metal1 GDS [OUT]     the kit's Metal1 table (M1.a to M1.i) on a whole
#                               layout, deep mode, two threads; fails on a marker
#   run.sh cap                  the small-signal capacitance of each decap, from its
#                               SPICE netlist and the kit's models (decap_cap.sp)
#   run.sh hook FLOW_WORK [OUT] flow/decap.tcl on FLOW_WORK's 5_2_route.odb, without
#                               writing it: once as set, and once with the spacing
#                               widened to 0.60 um, where the check must refuse spots
#                               for routed shapes, neighbours and decaps alike
#
# masters.txt is the list of standard-cell masters in run r34's 6_final.def;
# edges.py gives each one's nearest Metal1 to its side edges.
# OUT defaults to build/decap/<command>.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc
python=${PYTHON_EXE:-python3}
command=${1:-pairs}

deck() { # deck FILE GDS TOP REPORT LOG switches...
  local file=$1 gds=$2 top=$3 report=$4 log=$5
  shift 5
  local args=(-rd "input=$gds" -rd "topcell=$top" -rd "top_cell=$top" -rd "report=$report" -rd log=/dev/null)
  for switch in "$@"; do
    args+=(-rd "$switch")
  done
  klayout -b -r "$file" "${args[@]}" >"$log" 2>&1
  grep -Eq "(tables '[a-z0-9 ]+'|maximum ruleSet) completed" "$log" || { echo "run.sh: $file stopped early, see $log"; exit 1; }
}

case $command in
pairs)
  out=${2:-$root/build/decap/pairs}
  mkdir -p "$out"
  "$python" "$here/make_pairs.py" --gds "${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds" \
    --masters "$here/masters.txt" --out "$out"
  gds=$out/pairs.gds
  off="no_beol=true no_offgrid=true no_angle=true no_pin=true no_forbidden=true"
  # shellcheck disable=SC2086
  deck "$deck_dir/ihp-sg13g2.drc" "$gds" DECAP_PAIRS "$out/front.lyrdb" "$out/front.log" \
    thr=1 threads=1 run_mode=deep no_recommended=false $off &
  pids=($!)
  deck "$deck_dir/ihp-sg13g2.drc" "$gds" DECAP_PAIRS "$out/back.lyrdb" "$out/back.log" \
    thr=1 threads=1 run_mode=flat no_recommended=false no_feol=true &
  pids+=($!)
  deck "$deck_dir/rule_decks/sg13g2_maximal.drc" "$gds" DECAP_PAIRS "$out/extra.lyrdb" "$out/extra.log" \
    thr=1 threads=1 run_mode=flat no_recommended=false &
  pids+=($!)
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
  "$python" "$here/read_markers.py" "$out/pairs.tsv" "$out/front.lyrdb" "$out/back.lyrdb" "$out/extra.lyrdb" | tee "$out/markers.txt"
  # the planted Via1 enclosures must be marked beside every decap, and nothing else
  test "$(grep -c "^PAIR .*|PLANTED_VIA1:.*: M1.b" "$out/markers.txt")" -eq 16 ||
    { echo "pairs: M1.b did not mark every pair with the planted Via1 enclosures"; exit 1; }
  ! grep "^PAIR" "$out/markers.txt" | grep -v "|PLANTED_VIA1:"
  ;;
metal1)
  gds=$(realpath "${2:?run.sh metal1 GDS}")
  out=${3:-$root/build/decap/metal1}
  mkdir -p "$out"
  deck "$deck_dir/ihp-sg13g2.drc" "$gds" biarritz_seq "$out/metal1.lyrdb" "$out/metal1.log" \
    thr=2 threads=2 run_mode=deep tables=metal1 no_feol=true no_beol=true no_offgrid=true no_angle=true \
    no_pin=true no_forbidden=true
  count=$(grep -c "<item>" "$out/metal1.lyrdb" || true)
  grep -o "<category>[^<]*</category>" "$out/metal1.lyrdb" | sort | uniq -c || true
  echo "metal1: $count markers on $gds"
  test "$count" -eq 0
  ;;
hook)
  work=$(realpath "${2:?run.sh hook FLOW_WORK}")
  out=${3:-$root/build/decap/hook}
  odb=$work/results/ihp-sg13g2/biarritz_seq/base/5_2_route.odb
  for space in "" 0.60; do
    mkdir -p "$out/space${space:-_kit}"
    cat >"$out/space${space:-_kit}/hook.tcl" <<EOF
read_db $odb
set ::env(REPORTS_DIR) $out/space${space:-_kit}
source $root/flow/decap.tcl
exit
EOF
    BIARRITZ_DECAP_M1_SPACE=$space BIARRITZ_DECAP_CELLS="sg13g2_decap_8 sg13g2_decap_4" \
      openroad -no_init -exit "$out/space${space:-_kit}/hook.tcl" >"$out/space${space:-_kit}/hook.log" 2>&1
    grep "^decap:" "$out/space${space:-_kit}/hook.log" | sed "s/^/space ${space:-kit}: /"
  done
  for cause in routed left right decap; do
    grep -q "^decap: refused .* for a $cause shape" "$out/space0.60/hook.log" ||
      { echo "hook: at 0.60 um no spot was refused for a $cause shape"; exit 1; }
  done
  echo "hook: the widened check refuses spots for routed shapes, both neighbours and decaps"
  ;;
cap)
  out=$root/build/decap/cap
  mkdir -p "$out"
  cp "$PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/.spiceinit" "$here/decap_cap.sp" "$out/"
  (cd "$out" && PDK=ihp-sg13g2 ngspice -b decap_cap.sp >cap.log 2>&1)
  grep -E "^c[48]_ff" "$out/cap.log"
  ;;
*)
  echo "run.sh: pairs, metal1, cap or hook"
  exit 2
  ;;
esac
