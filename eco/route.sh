#!/usr/bin/env bash
# ECO routing with every other wire held: up to three attempts, each of which also releases the
# held nets that the last one left violations against.
# Usage: eco/route.sh EDITED.odb EDITED.def NETS OUT.odb WORK_FOLDER
set -euo pipefail
database=$1
def=$2
nets=$3
out=$4
work=$5
kit=$FLOW_HOME/platforms/asap7/lef
lefs="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/fakeregfile_64x64.lef"
mkdir -p "$work"
cp "$nets" "$work/nets_1.txt"

for attempt in 1 2 3; do
    list=$work/nets_$attempt.txt
    STEP=hold DEF=$def HELD=$work/held.def NETS=$list THREADS=$THREADS LEFS="$lefs" \
        openroad -python -no_splash -exit eco/route.py > "$work/hold_$attempt.log" 2>&1 ||
        { tail -20 "$work/hold_$attempt.log"; exit 1; }
    mkdir -p "$work/reports_$attempt"
    HELD=$work/held.def REPORTS=$work/reports_$attempt ROUTED=$work/routed.odb THREADS=$THREADS LEFS="$lefs" \
        openroad -no_init -no_splash -exit eco/route.tcl > "$work/route_$attempt.log" 2>&1 ||
        { tail -20 "$work/route_$attempt.log"; exit 1; }
    status=0
    STEP=copy ROUTED=$work/routed.odb DATABASE=$database NETS=$list OUT=$out REPORTS=$work/reports_$attempt \
        openroad -python -no_splash -exit eco/route.py > "$work/copy_$attempt.log" 2>&1 || status=$?
    grep -h '^eco route:' "$work/hold_$attempt.log" "$work/copy_$attempt.log"
    if [ "$status" -eq 0 ]; then
        cp "$list" "$work/nets_routed.txt"
        exit 0
    fi
    if [ "$status" -ne 2 ]; then
        tail -20 "$work/copy_$attempt.log"
        exit 1
    fi
    sort -u "$list" "$work/reports_$attempt/eco_route_release.txt" > "$work/nets_$((attempt + 1)).txt"
done
echo "eco route: violations remain after three attempts"
exit 1
