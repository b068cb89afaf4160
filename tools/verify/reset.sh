#!/bin/bash
# Four-state reset simulation of the top's RTL

set -o pipefail
out=$1
seed=$2
patch=$3
models=$4
shift 4
files=()
rm -rf "$out"
mkdir -p "$out"

# The RTL as it stands, or a patched copy of it
rtl_root=.
if [[ -n $patch ]]; then
    mkdir -p "$out/copy"
    cp -r rtl "$out/copy/"
    patch -s -d "$out/copy" -p1 < "$patch" || { echo "xcheck: $patch does not apply"; echo "0 passed, 1 failed"; exit 1; }
    echo "xcheck: RTL copy patched with $patch"
    rtl_root=$out/copy
fi

# The sensor's own stub gives way to its model
for file in "$@"; do
    [[ $file == rtl/droop_sensor.sv ]] || files+=("$rtl_root/$file")
done
python3 scripts/check_reset.py bench --out "$out" --rtl "${files[@]}" $models || { echo "0 passed, 1 failed"; exit 1; }

# Registers and memories start unknown; the inputs are random from the seed
echo "xcheck: simulating with seed $seed"
start=$SECONDS
(cd "$out" && poppy sim -f files.f --top reset_xcheck_tb --seed "$seed" --threads 4) > "$out/sim.log" 2>&1
status=$?
grep -E '^xcheck: cycle' "$out/sim.log"
echo "xcheck: simulation took $((SECONDS - start)) s, exit $status"
if [[ $status -ne 0 ]]; then
    tail -20 "$out/sim.log"
    echo "0 passed, 1 failed"
    exit 1
fi
python3 scripts/check_reset.py judge --out "$out" --log "$out/sim.log"
