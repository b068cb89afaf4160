#!/bin/bash
# Floorplan check on its bad cases

cd "$(dirname "$0")/.."
case_dir=tests/cases/floorplan_bad
passed=0
failed=0

# Run the check and report whether it failed with every expected item
expect_failure() {
    local title=$1
    shift
    local expected=$1
    shift
    echo "case: $title"
    local log
    log=$(mktemp)
    BANK_LEF=$case_dir/bpu_bank.lef openroad -exit -no_init -python scripts/check_floorplan.py "$@" >"$log" 2>&1
    local status=$?
    local output
    output=$(grep -E '^(PASS|FAIL|check_floorplan)' "$log")
    rm -f "$log"
    echo "$output"
    local missing=""
    for item in $expected; do
        grep -q "^FAIL  ${item//_/ }:" <<<"$output" || missing="$missing $item"
    done
    if [[ $status -ne 0 && -z $missing ]] && grep -q "check_floorplan: .* failed" <<<"$output"; then
        echo "ok: $title fails as it should"
        passed=$((passed + 1))
    else
        echo "error: $title exited with $status, missing failures:$missing"
        failed=$((failed + 1))
    fi
}

expect_failure "bad top floorplan" \
    "aspect_ratio macro_orientation channels sensor_halo sensor_routing_blockage clock_pin pin_sides scan_flops scan_chains flops_on_chains" \
    --level top --def $case_dir/bad_top.def
expect_failure "missing layout" "input" --level top --def $case_dir/no_such.def

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
