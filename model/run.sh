#!/bin/bash
# Check the Murphi models with Rumur. "run.sh liveness" also runs the slow seeded faults.
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$(dirname "$here")/build/model}
mkdir -p "$work" || exit 1
limit=300
failed=0

command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }

# build and run one model and print its figures: 0 clean, 1 error found, 2 no verdict
check() {
    local name=$1 source=$2 flags=$3
    local log=$work/$name.log
    rumur $flags --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 || { echo "$name: rumur failed"; return 2; }
    cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || { echo "$name: cc failed"; return 2; }
    local start=$(date +%s)
    timeout $limit "$work/$name" > "$log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    local states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)
    local verdict
    if [ $status -eq 124 ]; then
        verdict="did not finish in $limit s"
        status=2
    elif [ $status -eq 0 ] && grep -q "No error found" "$log"; then
        verdict="no error"
    else
        verdict=$(grep -m1 -E "failed|violated|deadlock|read of undefined" "$log" | sed 's/^[[:space:]]*//')
        if [ -n "$verdict" ]; then
            status=1
        else
            verdict="no verdict, exit $status"
            status=2
        fi
    fi
    printf "%-34s %10s states %5d s  %s\n" "$name" "${states:-?}" "$seconds" "$verdict"
    return $status
}

# a copy of a model with one rule broken must report an error
fault() {
    local name=$1 source=$2 flags=$3 edit=$4
    sed "$edit" "$source" > "$work/$name.m"
    if cmp -s "$source" "$work/$name.m"; then
        echo "$name: edit did not apply"
        failed=1
        return
    fi
    check "$name" "$work/$name.m" "$flags"
    if [ $? -ne 1 ]; then
        echo "$name: seeded fault was not found"
        failed=1
    fi
}

# models
check message_protocol "$here/message_protocol.m" "" || failed=1
check window_pipeline "$here/window_pipeline.m" "--deadlock-detection off" || failed=1

# seeded faults
fault fault_sweep_epoch "$here/message_protocol.m" "" \
    's/SWEEP_EPOCH_TAG: true/SWEEP_EPOCH_TAG: false/'
fault fault_only_message "$here/message_protocol.m" "" \
    's/egress_only := stream\[s\].head = stream\[s\].tail_first;/egress_only := false;/'
fault fault_word_bypass "$here/window_pipeline.m" "--deadlock-detection off" \
    's/WORD_BYPASS: true/WORD_BYPASS: false/'
fault fault_two_writes "$here/window_pipeline.m" "--deadlock-detection off" \
    '/if written2.valid & written2.word_enable/s/written2.valid/false \& written2.valid/'
fault fault_context_bypass "$here/window_pipeline.m" "--deadlock-detection off" \
    's/CONTEXT_BYPASS: true/CONTEXT_BYPASS: false/'

if [ "${1:-}" = liveness ]; then
    fault fault_open_kept "$here/message_protocol.m" "" \
        '/rule "sweeper discards the open message"/{n;s/open/open \& false/}'
    fault fault_endless_clear "$here/window_pipeline.m" "--deadlock-detection off" \
        's/spawn.words_left := op.words_left - 1;/spawn.words_left := op.words_left;/'
fi

if [ $failed -ne 0 ]; then
    echo "MODEL FAIL"
    exit 1
fi
echo "MODEL PASS"
