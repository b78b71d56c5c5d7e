#!/bin/bash
# Usage: flow/synth_sdc_check.sh LEVEL MODE [SDC]; fails unless OpenROAD reads the SDC without a warning
set -euo pipefail

level=$1
mode=$2
sdc=${3:-constraints/$level.$mode.sdc}
log=build/$level/sdc_check.$mode.log
[ -n "${3:-}" ] && log=build/scratch_synth/sdc_check.$level.$mode.log
mkdir -p "$(dirname "$log")"

blocks=""
if [ "$level" = rcu_top ]; then
  blocks="rcu_bank rcu_sample"
fi

if ! LEVEL=$level MODE=$mode SDC=$sdc BLOCKS=$blocks THREADS=${THREADS:-4} \
    openroad -no_init -no_splash -exit flow/synth_sdc_check.tcl > "$log" 2>&1; then
  echo "sdc-check: $level $mode: openroad failed, see $log"
  exit 1
fi
if ! grep -q "^sdc-check: $level $mode" "$log"; then
  echo "sdc-check: $level $mode: no summary in $log"
  exit 1
fi
if sed -n '/^sdc-check: reading/,$p' "$log" | grep -E "WARNING|ERROR|Error|not found"; then
  echo "sdc-check: $level $mode: $sdc does not read cleanly, see $log"
  exit 1
fi
echo "sdc-check: $level $mode reads cleanly, $(grep -m1 '^worst slack max' "$log")"
