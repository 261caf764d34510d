#!/bin/bash
# Check the Murphi protocol models, then check that each seeded bug is caught.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$build"
status=0

# run NAME SOURCE EXPECT, where EXPECT is pass or fail
run() {
    local name=$1 source=$2 expect=$3
    local log=$build/$name.log

    if ! rumur --quiet --threads 4 --deadlock-detection stuck "$source" --output "$build/$name.c"; then
        echo "FAIL  $name: rumur could not translate the model"
        status=1
        return
    fi
    if ! cc -std=c11 -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread; then
        echo "FAIL  $name: verifier did not compile"
        status=1
        return
    fi

    local start=$SECONDS
    timeout "$limit" "$build/$name" > "$log" 2>&1
    local code=$?
    local seconds=$((SECONDS - start))
    local explored
    explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

    if [ $code -eq 124 ]; then
        echo "FAIL  $name: stopped after ${limit} s"
        status=1
    elif [ "$expect" = pass ]; then
        if [ $code -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "PASS  $name: $explored, ${seconds} s"
        elif grep -q 'error trace for' "$log"; then
            echo "FAIL  $name: $(grep -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
            status=1
        else
            echo "FAIL  $name: exit $code$(grep -o 'cover "[^"]*" not hit' "$log" | sed 's/^/, /' | tr -d '\n')"
            status=1
        fi
    else
        # an unhit cover also ends in an error, so a seeded bug counts only with a trace
        if [ $code -eq 1 ] && grep -q 'error trace for' "$log"; then
            echo "PASS  $name caught: $(grep -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
        else
            echo "FAIL  $name: seeded bug not caught (exit $code)"
            status=1
        fi
    fi
}

# seeded copy: the model with one bug flag set
seed() {
    local model=$1 flag=$2
    local copy=$build/${model}_${flag,,}.m
    sed "s/^\(  $flag:\) false;/\1 true;/" "$here/$model.m" > "$copy"
    if ! grep -q "^  $flag: true;" "$copy"; then
        echo "FAIL  $model: no flag $flag" >&2
        status=1
        return 1
    fi
    echo "$copy"
}

run messages "$here/messages.m" pass
run admission "$here/admission.m" pass
run reorder "$here/reorder.m" pass

for flag in BUG_ORPHAN_REUSE BUG_EARLY_RESERVATION BUG_COUNT_AT_DONE \
        BUG_FIRST_FETCH_FIRST BUG_MARK_KEPT BUG_HELD_CHOICE; do
    copy=$(seed messages $flag) && run "messages_${flag,,}" "$copy" fail
done
for flag in BUG_ENTRY_FIRST BUG_BYPASS_KEEPS_CREDIT; do
    copy=$(seed admission $flag) && run "admission_${flag,,}" "$copy" fail
done
for flag in BUG_SLOT1_ONE_BANK BUG_WRITE_NEXT_HEAD BUG_WRITE_READ_ROW BUG_NO_MASK; do
    copy=$(seed reorder $flag) && run "reorder_${flag,,}" "$copy" fail
done

exit $status
