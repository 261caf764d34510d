#!/bin/bash
# Fetch grant assertions of the park buffer, each seen to fail on a deliberate fault

set -u
cd "$(dirname "$0")/.."

build=${GRANT_ASSERTIONS_BUILD:-build/grant_assertions}
run_limit=${GRANT_RUN_LIMIT:-600}

# fault (checks/grant_mutants/NAME.patch), bench run, assertion that must fail first
faults="
queue_takes_next_pick    directed  fetch_queue_entry_once
first_tail_every_write   directed  fetch_queue_one_class
first_count_never_falls  directed  fetch_queue_holds_written
first_count_reset_ones   directed  fetch_queue_count_limit
pops_swapped             directed  fetch_queue_no_underflow
first_fetch_ahead        directed  fetch_queue_refetch_first
direct_ignores_queue     directed  direct_only_when_empty
sequence_into_slot3      directed  refetch_slot_valid
mark_at_handout_number   directed  refetch_mark_apart
mark_from_park_entry     directed  refetch_mark_before_park
write_past_full          flood     fetch_queue_no_overflow
"

assertions="fetch_queue_entry_once fetch_queue_one_class fetch_queue_holds_written fetch_queue_count_limit
    fetch_queue_no_overflow fetch_queue_no_underflow fetch_queue_refetch_first direct_only_when_empty
    refetch_mark_apart refetch_slot_valid refetch_mark_before_park"

if [ -z "${GRANT_SIM_BUILD:-}" ] || [ -z "${GRANT_SIM_RUN:-}" ] || [ -z "${sim_failure_pattern:-}" ]; then
    echo "grant assertions: FAIL (the build and run commands or the failure pattern are not set, see make grant-assertions)"
    exit 1
fi

design_files=$(python3 -c 'import json; d = json.load(open("designs/bikaner_idx.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
    || { echo "grant assertions: FAIL (designs/bikaner_idx.json not read)"; exit 1; }

plusargs_of() {
    python3 -c 'import json, sys; print(json.load(open("designs/bikaner_idx.json"))["bench"]["plusargs"][sys.argv[1]])' "$1"
}

# Copy rtl/ to FOLDER, apply PATCH if given and compile the bench into FOLDER/obj
compile() {
    local folder=$1 patch=$2 file files=""
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    if [ -n "$patch" ]; then
        patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$folder" < "$patch" > "$folder/patch.log" 2>&1 \
            || { echo "patch does not apply, see $folder/patch.log"; return 1; }
    fi
    for file in $design_files; do
        case $file in
            rtl/*) files="$files $folder/$file" ;;
            *) files="$files $file" ;;
        esac
    done
    local objects=$folder/obj
    (eval "$GRANT_SIM_BUILD") > "$folder/build.log" 2>&1 \
        || { echo "build failed, see $folder/build.log"; return 1; }
}

# Run RUN of the bench built in FOLDER; sets status and log
bench_run() {
    local folder=$1 run=$2 args
    local program=$folder/obj/bikaner_idx_tb
    log=$folder/$run.log
    args=$(plusargs_of "$run") || { echo "no run $run in designs/bikaner_idx.json" > "$log"; status=1; return; }
    status=0
    (eval "timeout $run_limit $GRANT_SIM_RUN") > "$log" 2>&1 || status=$?
}

# Failures at the earliest failing time of a log, as "TIME NAME..", named by their scope
# under the bench top, the park buffer's own without their prefix
first_failures() {
    sed -nE "$sim_failure_pattern" "$1" \
        | sed 's/ dut\.u_park\./ /' \
        | awk 'NR == 1 { time = $1 } $1 == time { print }' | sort -u -k2 \
        | awk '{ time = $1; names = names " " $2 } END { if (time != "") print time names }'
}

failed=0
mkdir -p "$build"

# unmutated RTL on every run of the list
clean_runs=$(echo "$faults" | awk 'NF { print $2 }' | sort -u)
start=$SECONDS
if message=$(compile "$build/clean" ""); then
    for run in $clean_runs; do
        bench_run "$build/clean" "$run"
        seen=$(first_failures "$log")
        if [ $status -eq 0 ] && [ -z "$seen" ] && grep -q '^BENCH PASS' "$log"; then
            result="pass"
        else
            result="FAIL (exit $status${seen:+, failures at $seen}, see $log)"
            failed=1
        fi
        printf '%-24s %-9s %s, %d s\n' "unmutated" "$run" "$result" $((SECONDS - start))
        start=$SECONDS
    done
else
    printf '%-24s %-9s FAIL (%s)\n' "unmutated" "-" "$message"
    failed=1
fi

# each fault on its run
caught_names=""
while read -r fault run expected; do
    [ -n "$fault" ] || continue
    start=$SECONDS
    folder=$build/$fault
    patch_file=checks/grant_mutants/$fault.patch
    if [ ! -f "$patch_file" ]; then
        result="missed (no $patch_file)"
    elif ! message=$(compile "$folder" "$patch_file"); then
        result="missed ($message)"
    else
        bench_run "$folder" "$run"
        seen=$(first_failures "$log")
        if [ -z "$seen" ] && [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
            result="missed (run passed)"
        elif [ -z "$seen" ]; then
            result="missed (run failed with no assertion, exit $status, see $log)"
        elif [[ " ${seen#* } " == *" $expected "* ]]; then
            others=$(echo " ${seen#* } " | sed "s/ $expected / /; s/^ *//; s/ *\$//")
            result="caught by $expected${others:+ with $others} at ${seen%% *} ps"
            caught_names="$caught_names $expected"
        else
            result="missed (expected $expected, seen ${seen#* } at ${seen%% *} ps)"
        fi
    fi
    case $result in missed*) failed=1 ;; esac
    printf '%-24s %-9s %s, %d s\n' "$fault" "$run" "$result" $((SECONDS - start))
done <<< "$faults"

# every assertion must have a fault that it catches
covered=0
total=0
for name in $assertions; do
    total=$((total + 1))
    if [[ " $caught_names " == *" $name "* ]]; then
        covered=$((covered + 1))
    else
        echo "$name: no fault caught by it"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "grant assertions: FAIL ($covered of $total assertions seen to fail)"
    exit 1
fi
echo "grant assertions: PASS ($covered of $total assertions seen to fail)"
