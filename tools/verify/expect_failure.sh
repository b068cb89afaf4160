#!/bin/bash
# Run a check on its bad case and require it to fail with the expected lines

log=$1
shift
patterns=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    patterns+=("$1")
    shift
done
shift
mkdir -p "$(dirname "$log")"
echo "case: $*"
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|equiv:|scan:|xcheck:|flat:|note:)|passed, .* failed$' "$log" | tail -40
missing=0
for pattern in "${patterns[@]}"; do
    if ! grep -Eq "$pattern" "$log"; then
        echo "case: no line matches '$pattern'"
        missing=$((missing + 1))
    fi
done
if [[ $status -ne 0 && $missing -eq 0 ]]; then
    echo "case: the check failed as it should (exit $status)"
    echo "1 passed, 0 failed"
else
    echo "case: the check did not fail as it should (exit $status, $missing lines missing); see $log"
    echo "0 passed, 1 failed"
    exit 1
fi
