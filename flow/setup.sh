#!/usr/bin/env bash
# Writes the SRAM macro list for the flow as a make include
set -euo pipefail

output=${1:?usage: flow/setup.sh OUTPUT.mk}
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram

# The memory release withdraws this shape, so it must never reach the flow.
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

lefs=()
gds=()
slow=()
typical=()
fast=()

for lef in "$sram_dir"/lef/RM_IHPSG13_*.lef; do
  name=$(basename "$lef" .lef)
  if [[ $name == "$withdrawn" ]]; then
    continue
  fi

  views=("$sram_dir/gds/$name.gds"
         "$sram_dir/lib/${name}_slow_1p08V_125C.lib"
         "$sram_dir/lib/${name}_typ_1p20V_25C.lib"
         "$sram_dir/lib/${name}_fast_1p32V_m55C.lib")
  for view in "${views[@]}"; do
    if [[ ! -f $view ]]; then
      echo "setup: $name has no $(basename "$view")" >&2
      exit 1
    fi
  done

  lefs+=("$lef")
  gds+=("${views[0]}")
  slow+=("${views[1]}")
  typical+=("${views[2]}")
  fast+=("${views[3]}")
done

if (( ${#lefs[@]} == 0 )); then
  echo "setup: no macros found in $sram_dir" >&2
  exit 1
fi

for used in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
  if [[ " ${lefs[*]} " != *"/$used.lef "* ]]; then
    echo "setup: $used is missing from the kit" >&2
    exit 1
  fi
done

if [[ " ${lefs[*]} " == *"$withdrawn"* ]]; then
  echo "setup: $withdrawn is still listed" >&2
  exit 1
fi

mkdir -p "$(dirname "$output")"
{
  echo "# SRAM macros of $sram_dir, without $withdrawn"
  echo "export SRAM_MACROS = $(for lef in "${lefs[@]}"; do basename "$lef" .lef; done | tr '\n' ' ')"
  echo "export ADDITIONAL_LEFS += ${lefs[*]}"
  echo "export ADDITIONAL_GDS += ${gds[*]}"
  echo "export ADDITIONAL_SLOW_LIBS += ${slow[*]}"
  echo "export ADDITIONAL_TYP_LIBS += ${typical[*]}"
  echo "export ADDITIONAL_FAST_LIBS += ${fast[*]}"
} >"$output.tmp"
mv "$output.tmp" "$output"

echo "setup: ${#lefs[@]} macros listed in $output"
