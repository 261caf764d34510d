#!/usr/bin/env bash
# Runs each CI step, prints one PASS or FAIL line a step and the closing count.
# Every step runs even after a failure, so one landing shows every miss.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
    "model-test      python3 -m pytest -q model/test_idx_model.py"
    "cases-current   python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases"
    "signoff-top     signoff run signoff/bikaner_idx.toml --only lock,design,bench,coverage,mutants --out build/ci/top -j 4"
    "signoff-lane    signoff run signoff/idx_lane.toml --only lock,design,coverage --out build/ci/lane -j 4"
    "lane-flow       make ci-flow"
    "early-lane      make ci-early-lane"
    "early-top       make ci-early-top"
    "top-floorplan   make top-check"
)

passed=0
failed=0
for step in "${steps[@]}"; do
    name=${step%% *}
    command=${step#* }
    command=${command#"${command%%[![:space:]]*}"}
    log=build/ci/$name.log
    start=$(date +%s)
    if bash -c "$command" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    echo "$result  $name  $(( $(date +%s) - start )) s"
    if [ "$result" = FAIL ]; then
        tail -15 "$log" | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
