#!/usr/bin/env bash
# Runs one OpenROAD stage of one level unless the content of its inputs is unchanged
set -euo pipefail
level=$1
stage=$2
shift 2

out=build/$level
mkdir -p "$out/logs"
netlist=${NETLIST:-build/$level/synth.v}
corners=${STAGE_CORNERS:-SS}

# The stamp holds the hash of every input, so a touched but unchanged file reruns nothing
hash=$( { echo "$level $stage $netlist $corners"; sha256sum "$netlist" "$@"; } | sha256sum | cut -d' ' -f1 )
stamp=$out/$stage.stamp
if [[ -f $stamp && "$(cat "$stamp")" == "$hash" ]]; then
  echo "$stage-$level: inputs unchanged"
  exit 0
fi
rm -f "$stamp"

for corner in $corners; do
  log=$out/logs/$stage.log
  [[ $corners == SS ]] || log=$out/logs/$stage.${corner,,}.log
  echo "$stage-$level: running, log in $log"
  if ! LEVEL=$level BUILD_DIR=$out FLOW_DIR=flow NETLIST=$netlist CORNER=$corner \
      openroad -no_init -no_splash -threads 4 -exit "flow/$stage.tcl" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "$stage-$level: failed"
    exit 1
  fi
done
echo "$hash" > "$stamp"
