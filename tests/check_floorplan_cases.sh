#!/bin/bash
# Floorplan check on its bad cases

cd "$(dirname "$0")/.."
case_dir=tests/cases/floorplan_bad
passed=0
failed=0

run_check() {
    BANK_LEF=$case_dir/bpu_bank.lef openroad -exit -no_init -python scripts/check_floorplan.py "$@"
}

failing_items() {
    sed -n 's/^FAIL  \([^:]*\):.*/\1/p' | tr ' ' _
}

# Run the check and report whether it failed with exactly the expected items. Given a baseline
# log of the layout that a case was made from, items that fail there already are left aside,
# and the items in optional may fail or pass, since they depend on that layout.
expect_failure() {
    local title=$1
    shift
    local expected=$1
    shift
    echo "case: $title"
    local log
    log=$(mktemp)
    run_check "$@" >"$log" 2>&1
    local status=$?
    local output
    output=$(grep -E '^(PASS|FAIL|check_floorplan)' "$log")
    rm -f "$log"
    echo "$output"
    local failing before=""
    failing=$(failing_items <<<"$output")
    [[ -n ${baseline:-} ]] && before=$(failing_items <"$baseline")
    local missing="" unexpected="" allowed
    allowed=" $(echo $expected ${optional:-}) "
    for item in $expected; do
        if ! grep -qxF "$item" <<<"$failing"; then
            missing="$missing $item"
        elif grep -qxF "$item" <<<"$before"; then
            missing="$missing $item(fails in the baseline too)"
        fi
    done
    for item in $failing; do
        [[ $allowed == *" $item "* ]] && continue
        grep -qxF "$item" <<<"$before" || unexpected="$unexpected $item"
    done
    if [[ $status -ne 0 && -z $missing && -z $unexpected ]] && grep -q "check_floorplan: .* failed" <<<"$output"; then
        echo "ok: $title fails as it should"
        passed=$((passed + 1))
    else
        echo "error: $title exited with $status, missing failures:${missing:- none}, unexpected failures:${unexpected:- none}"
        failed=$((failed + 1))
    fi
}

expect_failure "bad top floorplan" \
    "bank_views aspect_ratio macro_orientation channels sensor_halo sensor_routing_blockage clock_pin west_strip
     bank_routing_blockage pin_sides scan_flops scan_chains flops_on_chains spare_cells spare_mix spare_tie-offs
     spare_placement spare_reach spare_flops_on_chains" \
    --level top --def $case_dir/bad_top.def
expect_failure "missing layout" "input" --level top --def $case_dir/no_such.def

# Make the bank's cases from the placed bank, and check that layout as their baseline
spare_source=${SPARE_SOURCE_DEF:-build/bpu_bank/3_detail_place.def}
bank_settings=${BANK_SETTINGS:-flow/bpu_bank/config.tcl}
spare_dir=build/floorplan-cases
mkdir -p $spare_dir
run_check --level bank --def "$spare_source" --settings "$bank_settings" >$spare_dir/baseline.log 2>&1
echo "baseline: $(grep '^check_floorplan: ' $spare_dir/baseline.log | tail -n 1)," \
    "failing:" $(failing_items <$spare_dir/baseline.log)
echo "case: spare cells from $spare_source"
if python3 $case_dir/spare_cases.py --source "$spare_source" --out $spare_dir; then
    baseline=$spare_dir/baseline.log optional=spare_reach expect_failure "spare module removed" "spare_cells" \
        --level bank --def $spare_dir/spare_module_removed.def --settings "$bank_settings"
    baseline=$spare_dir/baseline.log expect_failure "spare input open" "spare_tie-offs" \
        --level bank --def $spare_dir/spare_input_open.def --settings "$bank_settings"
else
    echo "error: no spare cases, since they could not be made from $spare_source"
    failed=$((failed + 1))
fi

# Make the utilization cases from the same placed bank: 50.5% and 53.5% lie outside the bounds
# of 51% to 53% by half a point each, and 48% lies far below them
echo "case: utilization from $spare_source"
if python3 $case_dir/utilization_cases.py --source "$spare_source" --out $spare_dir; then
    for case in utilization_below utilization_above utilization_far_below; do
        baseline=$spare_dir/baseline.log expect_failure "bank $case" "utilization" \
            --level bank --def $spare_dir/$case.def --settings "$bank_settings"
    done
else
    echo "error: no utilization cases, since they could not be made from $spare_source"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
