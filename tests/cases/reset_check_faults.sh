#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_check_faults.sh
# Response, copy and merge checks on faulty copies
# ----------------------------------------------------------------------
#
# tests/cases/reset_check_faults.sh [DESIGN_JSON]
#
# Each copy carries one fault that a check must report after the first
# reset. The reset test from the random starts of seeds 7 and 11, which
# once stopped the checks before that reset, must stop on the named check
# later on.
set -uo pipefail
cd "$(dirname "$0")/../.."

design="${1:-design.json}"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
failed=0

# plant NAME FILE PATTERN REPLACEMENT CHECKED_FILE
plant() {
    local name="$1" file="$2" pattern="$3" replacement="$4" checked="$5"
    local out="build/checks/reset_case_$name"
    local source copy
    rm -rf "$out"
    mkdir -p "$out/rtl"
    source=$(echo "$rtl" | tr ' ' '\n' | grep "/$file\$")
    copy="$out/rtl/$file"
    cp "$source" "$copy"
    sed -i -E "s/$pattern/$replacement/" "$copy"
    if cmp -s "$source" "$copy"; then
        echo "CASE FAIL $name: the fault could not be planted"
        failed=$((failed + 1))
        return
    fi

    RESET_RTL=$(echo "$rtl" | tr ' ' '\n' | sed "s#^$source\$#$copy#" | tr '\n' ' ') RESET_SEEDS="7 11" \
        scripts/reset_starts.sh "$design" "$out" > "$out/case.log" 2>&1
    local status=$?
    cat "$out/case.log"
    if [ "$status" -eq 0 ]; then
        echo "CASE FAIL $name: the reset test passed with the fault"
        failed=$((failed + 1))
        return
    fi

    # A stop at 1 ns would come from the start state, not from the fault
    for seed in 7 11; do
        local stop
        stop=$(grep -m 1 -oE "^\[[0-9]+\] %Error: $checked:[0-9]+: Assertion failed" "$out/seed_$seed.log" \
               | sed -E 's/^\[([0-9]+)\].*/\1/')
        if [ -z "$stop" ]; then
            echo "CASE FAIL $name: seed $seed did not stop on the $checked check"
            failed=$((failed + 1))
        elif [ "$stop" -lt 100000 ]; then
            echo "CASE FAIL $name: seed $seed stopped at $stop ps, before the first reset had ended"
            failed=$((failed + 1))
        fi
    done
}

# The host mover repeats its write response while it waits for BVALID
plant repeated_response mme_host.sv \
    '^( +rsp_valid <= )\(state == WRITE_RESPONSE \&\& write_fire\)( \|\| state == READ_LOAD;)$' \
    '\1state == WRITE_RESPONSE\2' mme_seq.sv

# The merge gives a copy the head packet's priority
plant copy_first mme_result.sv \
    '^( +first_set   = station_ready )\& ~front_to_seq \& station_match;$' \
    '\1\& (front_to_seq | station_match);' mme_result.sv

# A station's match register misses the pop of its front
plant station_match_pop mme_result.sv \
    '^( +station_match\[i\] <= )station_pop\[i\] \? pop_match\[advance\] : (stay_match\[advance\];)$' \
    '\1\2' mme_result.sv

# The short queue's match register misses a result written into the empty queue
plant short_match_write mme_result.sv \
    '^( +assign short_stay_index = )\(short_valid \& \(short_tail == short_head\)\) \? short_result\.index : (short_front\.index;)$' \
    '\1\2' mme_result.sv

# The one-hot head misses an advance to a beat that bypasses the buffer
plant head_hot_bypass mme_result.sv \
    '^( +if \()advance(\) begin)$' \
    '\1advance \& from_buffer\2' mme_result.sv

# One bank's beat copy is not restarted after a packet of two or more beats
plant beat_copy_restart mme_result.sv \
    '^( +select <= beat_next \? \{select\[3:0\], 1.b0\} : )(5.d1;)$' \
    '\1(i == 1) ? select : \2' mme_result.sv

# A station's ready register misses the pop of its last entry
plant station_ready_pop mme_result.sv \
    '^( +station_ready\[i\] <= )station_pop\[i\] \? \(stay_count != 3.d1\) : (\(stay_count != 3.d0\);)$' \
    '\1\2' mme_result.sv

# A station's copy flag misses the pop of its front
plant front_to_seq_pop mme_result.sv \
    '^( +front_to_seq\[i\]  <= )station_pop\[i\] \? pop_front\.to_seq : (stay_front\.to_seq;)$' \
    '\1\2' mme_result.sv

# A station's record flag misses a result written into the empty station
plant front_record_write mme_result.sv \
    '^( +record_beats\(stay_front\.to_seq, )stay_front(\.kind\);)$' \
    '\1station_front[i]\2' mme_result.sv

# A station's odd flag misses the pop of its front
plant front_odd_pop mme_result.sv \
    '^( +front_odd\[i\]     <= )station_pop\[i\] \? pop_index\[0\] : (stay_index\[0\];)$' \
    '\1\2' mme_result.sv

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "CASE PASS every fault stopped the reset test on its check after the first reset, as it must"
