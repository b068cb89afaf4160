#!/bin/bash
# Flat timing runs of both levels

set -o pipefail
out=$1
modes=$2
bank_db=$3
top_db=$4
signoff_bank=$5
signoff_top=$6
extra_sdc=$7
platform=$FLOW_HOME/platforms/asap7
rm -rf "$out"
mkdir -p "$out"

# Take the sign-off's netlist and parasitics of a level, else the flow's final netlist and SPEF. Own
# extraction and placement estimates serve early work only, with FLAT_ESTIMATES=1.
estimates=${FLAT_ESTIMATES:-0}
prepare() {
    local level=$1 database=$2 signoff=$3
    [[ -f $database ]] || { echo "flat: no database $database"; return 1; }
    if [[ $database != *final.odb ]]; then
        echo "flat: $database is not a final database, so the sign-off's parasitics in $signoff do not fit it"
    elif [[ -f $signoff/parasitics/SS.spef && $database -nt $signoff/parasitics/SS.spef ]]; then
        echo "flat: the sign-off's parasitics in $signoff are older than $database and are not used"
    elif [[ -f $signoff/layout/final.v && -f $signoff/parasitics/SS.spef && -f $signoff/parasitics/FF.spef ]]; then
        cp "$signoff/layout/final.v" "$out/$level.v"
        cp "$signoff/parasitics/SS.spef" "$out/${level}_SS.spef"
        cp "$signoff/parasitics/FF.spef" "$out/${level}_FF.spef"
        echo "flat: $level from the sign-off's netlist and parasitics in $signoff"
        echo "sign-off" > "$out/$level.source"
        return 0
    fi
    local stem=${database%.odb}
    if [[ $database == *final.odb && -f $stem.spef && -f $stem.v && ! $database -nt $stem.spef ]]; then
        cp "$stem.v" "$out/$level.v"
        cp "$stem.spef" "$out/${level}_SS.spef"
        cp "$stem.spef" "$out/${level}_FF.spef"
        echo "flat: $level from the flow's final netlist and parasitics beside $database"
        echo "extracted" > "$out/$level.source"
        return 0
    fi
    if [[ $estimates != 1 ]]; then
        echo "flat: no extracted parasitics of $level for $database, neither the sign-off's in $signoff nor $stem.spef"
        echo "flat: FLAT_ESTIMATES=1 allows own extraction or placement estimates for early work"
        return 1
    fi
    local what=estimate
    [[ $database == *final.odb ]] && what=extract
    echo "flat: $level netlist and parasitics from $database ($what, as FLAT_ESTIMATES=1 allows)"
    WHAT=$what DB=$database SPEF="$out/${level}_SS.spef" NETLIST="$out/$level.v" \
        laypnr -exit tools/verify/export.tcl > "$out/${level}_export.log" 2>&1 \
        || { tail -5 "$out/${level}_export.log"; return 1; }
    cp "$out/${level}_SS.spef" "$out/${level}_FF.spef"
    echo "${what%e}ed" > "$out/$level.source"
}
prepare bank "$bank_db" "$signoff_bank" || exit 1
prepare top "$top_db" "$signoff_top" || exit 1

# Clocks propagate through built trees only
parasitics="bank $(cat "$out/bank.source"), top $(cat "$out/top.source")"
clocks=propagated
grep -q estimated "$out"/*.source && clocks=ideal
echo "flat: parasitics $parasitics, clocks $clocks"

# Mended copies of the sequential views
python3 scripts/check_timing.py liberty --out "$out/liberty" \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,FF}_nldm_220123.lib || exit 1

# Bank copies as the top's netlist names them
banks=$(grep -oE '^\s*bpu_bank\s+\S+' "$out/top.v" | awk '{print $2}' | tr '\n' ' ')
echo "flat: bank copies $banks"

# One session for each mode and corner; FLAT_FUNC_SDC names the functional constraints of another
# speed grade
echo "flat: functional constraints ${FLAT_FUNC_SDC:-constraints/bpu_func.sdc}"
for mode in $modes; do
    for corner in SS FF; do
        name=${mode}_$corner
        start=$SECONDS
        sensor=()
        [[ $mode == func ]] && sensor=(SENSOR=u_sensor SENSOR_REPORT="$out/$name.sensor")
        sdc=constraints/bpu_$mode.sdc
        [[ $mode == func && -n $FLAT_FUNC_SDC ]] && sdc=$FLAT_FUNC_SDC
        env CORNER=$corner MODE=$mode SDC=$sdc EXTRA_SDC="$extra_sdc" \
            SEQ_LIBS="$out/liberty" BANK_NETLIST="$out/bank.v" TOP_NETLIST="$out/top.v" \
            BANK_SPEF="$out/bank_$corner.spef" TOP_SPEF="$out/top_$corner.spef" BANKS="$banks" \
            CLOCKS=$clocks PARASITICS="$parasitics" SUMMARY="$out/$name.summary" REPORT="$out/$name.paths" \
            "${sensor[@]}" laypnr -exit tools/verify/flat_timing.tcl > "$out/$name.log" 2>&1
        status=$?
        echo "flat: $name took $((SECONDS - start)) s, exit $status"
        [[ $status -eq 0 ]] || tail -5 "$out/$name.log"
    done
done
