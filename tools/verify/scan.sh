#!/bin/bash
# Scan shift simulation of a netlist

set -o pipefail
out=$1
top=$2
chains=$3
libs=$4
models=$5
shift 5
netlists=("$@")
rm -rf "$out"
mkdir -p "$out"

# Cell models from the kit's Liberty, the clock gates written here
python3 scripts/check_scan.py models --out "$out/models" --liberty $libs --netlist "${netlists[@]}" --given $models \
    || { echo "0 passed, 1 failed"; exit 1; }

# Chains traced in the netlist, and a bench that shifts a random pattern through them
python3 scripts/check_scan.py bench --out "$out" --top "$top" --chains "$chains" --netlist "${netlists[@]}" \
    --models "$out/models/cells.v" "$out/models/extra.v" $models \
    || { echo "0 passed, 1 failed"; exit 1; }

# Simulate from an unknown state, without delays
echo "scan: simulating $top"
start=$SECONDS
(cd "$out" && poppy sim -f files.f --top scan_shift_tb --seed 1 --threads 4 --timescale 1ns/1ps -nospecify) \
    > "$out/sim.log" 2>&1
status=$?
grep '^shift:' "$out/sim.log" | sed 's/^/scan: /'
echo "scan: simulation took $((SECONDS - start)) s, exit $status"
if [[ $status -ne 0 ]]; then
    tail -20 "$out/sim.log"
fi
python3 scripts/check_scan.py judge --out "$out"
