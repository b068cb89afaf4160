#!/bin/bash
# Equivalence of a placed netlist with its RTL

set -o pipefail
root=$(pwd)
out=""
top=""
netlist=""
stages=""
budget=240
blackboxes=()
block_options=()
mutation=""
rename=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        --blackbox) blackboxes+=(--blackbox "$2"); shift 2 ;;
        --block) block_options=(--block "$2" --blocks "$3"); shift 3 ;;
        --mutation) mutation=$2; shift 2 ;;
        --rename) rename=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "equiv: unknown option $1"; exit 2 ;;
    esac
done
files=("$@")

# Stop with the closing line of a failed check
fail() {
    echo "equiv: $*"
    echo "0 passed, 1 failed"
    exit 1
}

[[ -n $out && -n $top && -f $netlist && ${#files[@]} -gt 0 ]] || fail "needs --out, --top, a netlist and the RTL files"
netlist=$(realpath "$netlist")
[[ -z $mutation ]] || mutation=$(realpath "$mutation")
[[ -z $rename ]] || rename=$(realpath "$rename")
[[ -z $stages ]] || stages=$(realpath -m "$stages")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavor in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do libs+=("$lib_dir"/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz); done
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeram_256x128.lib")
for lib in "${libs[@]}"; do [[ -f $lib ]] || fail "no library $lib"; done

# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below.
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")
cd "$work" || fail "no folder $out"

# Reference from the RTL, with scan_out taken off, since the RTL ties it low
echo "equiv: reference of $top from ${#files[@]} RTL files"
ref_libs=()
for lib in "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib_dir/fakeram_256x64.lib" \
        "$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeram_256x128.lib"; do
    ref_libs+=(--lib "$lib")
done
(cd "$root" && gatesyn ref --threads 4 --top "$top" "${ref_libs[@]}" "${blackboxes[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${files[@]}") > reference.log 2>&1 \
    || { tail -20 reference.log; fail "the reference could not be written"; }
if grep -q '^stop' in/findings.txt; then
    grep '^stop' in/findings.txt
    fail "the reference stopped"
fi
grep -E '^(x|z|undriven|latch|async) ' in/findings.txt | sed 's/^/equiv: reference finding: /'

# Candidate with the scan ports off the comparison
python3 "$root/scripts/check_equiv.py" "$netlist" --top "$top" --out in/net.v --drop-output scan_out \
    "${block_options[@]}" || fail "the candidate could not be prepared"
# Give registers taken from spare flops their RTL names, so that the search pairs them
if [[ -n $rename ]]; then
    cp in/net.v unnamed.v
    sed -i -f "$rename" in/net.v
    cmp -s unnamed.v in/net.v && fail "$rename renamed nothing"
    diff unnamed.v in/net.v | grep '^>' | sed 's/^> */equiv: renamed: /'
fi
if [[ -n $mutation ]]; then
    cp in/net.v prepared.v
    sed -i -f "$mutation" in/net.v
    cmp -s prepared.v in/net.v && fail "$mutation changed nothing"
    diff prepared.v in/net.v | grep '^[<>]' | sed 's/^/equiv: changed: /'
fi

# Synthesis stages guide the search
hints=""
if [[ -n $stages && -d $stages ]]; then
    cp -r "$stages" in/stages
    hints="hints: ['in/stages']"
else
    echo "equiv: no synthesis stages in $stages, so the search has no hints"
fi

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    [[ -z $hints ]] || echo "$hints"
    echo "budget_wall_s: $budget"
    echo "threads: 4"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

# Prove; only exit 0 is a proof, and 2 is no answer
echo "equiv: proving $top within $budget s"
start=$SECONDS
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h 'Verdict:' run.log | sed 's/^.*Verdict:/equiv: verdict:/' | cut -c1-400
grep -h 'Found difference for' run.log | head -5 | sed 's/^.*\] /equiv: /'
echo "equiv: $((SECONDS - start)) s, exit $status"
case $status in
    0) echo "PASS  $top: the netlist equals its RTL with scan_en at 0"; echo "1 passed, 0 failed" ;;
    1) echo "FAIL  $top: not equivalent"; echo "0 passed, 1 failed"; exit 1 ;;
    2) echo "FAIL  $top: no answer within the budget"; echo "0 passed, 1 failed"; exit 1 ;;
    124) echo "FAIL  $top: stopped after $((budget + 120)) s"; echo "0 passed, 1 failed"; exit 1 ;;
    *) echo "FAIL  $top: the check could not run (exit $status); see $out/run.log"; echo "0 passed, 1 failed"; exit 1 ;;
esac
