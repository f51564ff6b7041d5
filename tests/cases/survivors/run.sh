#!/usr/bin/env bash
# The survivors of the sign-off mutant check, each run through its unit bench on a mutated
# RTL copy. Every bench must fail on its mutant with the message of the check that targets it.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
python=${PYTHON_EXE:-python3}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

"$python" "$here/mutate.py" --rtl "$root/rtl" --out "$work/rtl"

# mutant, unit bench, message of the check that kills it
cases=(
  "hold_full  chunk_buffer bank 2 wrote [0-9]+ words at the macro for [0-9]+ accepted writes"
  "item_new   chunk_parser [0-9]+ items with neither a beat nor a record"
  "next_write tsn_window   cycles with the word taken from a W3 entry that does not write"
)

failed=0
for entry in "${cases[@]}"; do
  read -r mutant unit message <<< "$entry"
  log="$work/$mutant.log"
  start=$SECONDS
  status=0
  RTL_DIR="$work/rtl/$mutant" bash "$root/tests/unit/$unit/run.sh" > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - start))

  if [ "$status" -eq 0 ]; then
    echo "FAIL survivors: the $unit bench passed on the $mutant mutant (${seconds} s)"
    failed=1
  elif ! grep -Eq "$message" "$log"; then
    tail -n 20 "$log"
    echo "FAIL survivors: the $unit bench failed on the $mutant mutant without its check's message (${seconds} s)"
    failed=1
  else
    grep -E -m 1 "$message" "$log"
    echo "killed $mutant: the $unit bench fails (${seconds} s)"
  fi
done

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "PASS survivors: every unit bench fails on its mutant"
