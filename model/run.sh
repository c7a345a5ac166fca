#!/usr/bin/env bash
# Replay model checks

set -u
cd "$(dirname "$0")/.."

work=build/model
threads=${MODEL_THREADS:-4}
limit_s=300
failures=0

mkdir -p "$work"
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "MODEL ERROR: $tool not found (apt-get install -y rumur)"
        exit 1
    fi
done

# Write a copy of a model with its edits applied. Every edit must change the
# copy, so that a model edited out of shape can't pass as a variant.
make_variant() {
    local name=$1 model=$2
    shift 2
    cp "model/$model.m" "$work/$name.m"
    for edit in "$@"; do
        cp "$work/$name.m" "$work/$name.before"
        sed -i -e "$edit" "$work/$name.m"
        if cmp -s "$work/$name.m" "$work/$name.before"; then
            echo "MODEL ERROR: $name: edit '$edit' matched nothing in model/$model.m"
            failures=$((failures + 1))
            return 1
        fi
    done
}

# Generate, compile and run one model copy. The verdict is pass, fail or error.
check() {
    local name=$1
    local log=$work/$name.log
    verdict=error
    detail=""
    states="?"

    if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
            --output "$work/$name.c" "$work/$name.m" > "$log" 2>&1; then
        detail="rumur could not read the model"
        return
    fi
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$log" 2>&1; then
        detail="the verifier did not compile"
        return
    fi

    local start=$(date +%s.%N)
    timeout "$limit_s" "$work/$name" >> "$log" 2>&1
    local status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    states=$(sed -n 's/^[[:space:]]*\([0-9]\+\) states, .*/\1/p' "$log" | tail -1)
    states=${states:-?}

    if [ "$status" -eq 124 ]; then
        detail="ran past $limit_s s"
    elif [ "$status" -eq 0 ] && grep -q "No error found" "$log" && [ "$states" != "?" ]; then
        verdict=pass
    elif [ "$status" -ne 0 ] && grep -q "error(s) found" "$log"; then
        verdict=fail
        detail=$(grep -m1 -E "Assertion failed|invariant .* failed|liveness .* failed|deadlock" "$log" \
                 | sed 's/^[[:space:]]*//')
    else
        detail="verifier exit $status without a verdict"
    fi
}

# Run a model that must pass.
expect_pass() {
    local name=$1
    echo "MODEL $name: running"
    check "$name"
    printf 'MODEL %s: %s, %s states, %.1f s %s\n' "$name" "$verdict" "$states" "${seconds:-0}" "$detail"
    if [ "$verdict" != pass ]; then
        echo "MODEL $name: see $work/$name.log"
        failures=$((failures + 1))
    fi
}

# Run a broken copy that must fail with the given message.
expect_fail() {
    local name=$1 message=$2
    echo "MODEL $name: running broken variant"
    check "$name"
    if [ "$verdict" = fail ] && grep -q -- "$message" "$work/$name.log"; then
        echo "MODEL $name: broken variant failed as expected: $detail"
    else
        echo "MODEL $name: broken variant was not caught: $verdict $detail"
        echo "MODEL $name: see $work/$name.log"
        failures=$((failures + 1))
    fi
}

# message level, smallest size
make_variant replay_protocol replay_protocol && expect_pass replay_protocol

# message level, sequence space 8 and window 4
make_variant replay_protocol_wide replay_protocol \
    's/^  SEQ_SPACE : 4;/  SEQ_SPACE : 8;/' \
    's/^  WINDOW : 2;/  WINDOW : 4;/' \
    's/^  PAYLOADS : 6;/  PAYLOADS : 10;/' \
    's/^  FAULT_BUDGET : 2;/  FAULT_BUDGET : 3;/' \
    && expect_pass replay_protocol_wide

# transmit pipeline, smallest size
make_variant transmit_pipeline transmit_pipeline && expect_pass transmit_pipeline

# transmit pipeline, window larger than the output queue
# Channel faults are left out of this run to keep it well inside the limit.
make_variant transmit_pipeline_wide transmit_pipeline \
    's/^  SEQ_SPACE : 4;/  SEQ_SPACE : 8;/' \
    's/^  WINDOW : 2;/  WINDOW : 4;/' \
    's/^  PAYLOADS : 5;/  PAYLOADS : 9;/' \
    's/^  FAULT_BUDGET : 2;/  FAULT_BUDGET : 0;/' \
    && expect_pass transmit_pipeline_wide

# broken: a NAK frees the slot of the frame it asks for
make_variant broken_free_on_nak replay_protocol \
    's/^  FREE_ON_NAK : false;/  FREE_ON_NAK : true;/' \
    && expect_fail broken_free_on_nak "slot freed before its frame was delivered"

# broken: an ACK leaves the send pointer behind the acked pointer
make_variant broken_no_pull_up replay_protocol \
    's/^  if freed > distance(tx_acked, tx_send) then/  if false then/' \
    && expect_fail broken_no_pull_up "pointers in window order"

# broken: window larger than half the sequence space
make_variant broken_window replay_protocol \
    's/^  SEQ_SPACE : 4;/  SEQ_SPACE : 8;/' \
    's/^  WINDOW : 2;/  WINDOW : 5;/' \
    && expect_fail broken_window "taken for a"

# broken: frames already read go out after a reload
make_variant broken_no_flush transmit_pipeline \
    's/^  FLUSH_ON_RELOAD : true;/  FLUSH_ON_RELOAD : false;/' \
    && expect_fail broken_no_flush "frame sent out of sequence"

# broken: pulling the send pointer up does not flush the pipeline
make_variant broken_pull_up_no_flush transmit_pipeline \
    '0,/^      reload := true;/s//      lane_next := lane_next;/' \
    && expect_fail broken_pull_up_no_flush "frame sent out of sequence"

# broken: a read is issued without room in the output queue
make_variant broken_queue_full transmit_pipeline \
    's/^  SEQ_SPACE : 4;/  SEQ_SPACE : 8;/' \
    's/^  WINDOW : 2;/  WINDOW : 4;/' \
    's/^      if queue_count < QUEUE_DEPTH then/      if true then/' \
    && expect_fail broken_queue_full "read data lost"

if [ "$failures" -ne 0 ]; then
    echo "MODEL FAIL: $failures check(s) failed"
    exit 1
fi
echo "MODEL PASS"
