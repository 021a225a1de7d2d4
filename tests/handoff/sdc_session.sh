#!/bin/sh
# usage: sdc_session.sh handoff|flow MODE CORNER RESULT_DIR [SDC_DIR]
kind=$1
mode=$2
corner=$3
result_dir=$4
sdc_dir=${5:-$HANDOFF_DIR}
result=$result_dir/${kind}_${mode}_$corner.txt
log=$result_dir/logs/${kind}_${mode}_$corner.log
mkdir -p "$result_dir/logs"
rm -f "$result"

case $corner in
    SS) flow_corner=slow ;;
    FF) flow_corner=fast ;;
    *) echo "error no corner $corner" > "$result"; exit 1 ;;
esac

case $kind in
    handoff)
        SDC_CHECK_SDC=$sdc_dir/${HANDOFF_NAME}_$mode.sdc SDC_CHECK_CORNER=$corner SDC_CHECK_RESULT=$result \
            SDC_CHECK_NETLIST=$HANDOFF_DIR/6_final.v SDC_CHECK_SPEF=$HANDOFF_DIR/${HANDOFF_NAME}_$corner.spef \
            timeout 600 $STA -no_splash -threads 1 -exit tests/handoff/check_sdc.tcl > "$log" 2>&1 ;;
    flow)
        FLOW_CORNER=$flow_corner FLOW_THREADS=1 SDC_CHECK_MODE=$mode SDC_CHECK_RESULT=$result \
            timeout 600 $OPENROAD -no_init -no_splash -threads 1 -exit tests/handoff/sdc_flow_slack.tcl > "$log" 2>&1 ;;
    *) echo "error no session $kind" > "$result"; exit 1 ;;
esac
status=$?

# a session that stopped leaves its result unfinished, and the comparison then fails on it
if [ $status -ne 0 ]; then
    echo "error $kind session stopped with status $status, see $log" >> "$result"
fi
echo "$kind $mode $corner: status $status, $(grep -h '^worst' "$log" || echo 'no slack')"
