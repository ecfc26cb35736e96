#!/bin/bash
# Writes the early and late timing models of one mode and corner: flat timing and its SDF, the
# models from the derated SDF, the arrivals at the models' pins in the parent, then the models
# with their boundary aligned. CNB_MODE and CNB_CORNER name the session.
set -euo pipefail
views=$1
scripts=$(dirname "$0")
lower=${CNB_CORNER,,}
work=$views/work/${CNB_MODE}_$lower
name=cnb_${CNB_MODE}_$lower
mkdir -p "$work"
export CNB_VIEWS=$views CNB_NETLIST=$views/cnb.v CNB_SPEF=$views/cnb.spef

for step in flat model parent; do
  CNB_STEP=$step sta -no_splash -exit "$scripts/views_liberty.tcl" > "$work/$step.log" 2>&1 || {
    grep -v "STA-1212\|^Warning" "$work/$step.log" | tail -20
    echo "Error: the $step step of $name failed"
    exit 1
  }
  grep -h "^Libraries: \|views_derate_sdf\|annotates\|Drivers without" "$work/$step.log" || true
done

python3 "$scripts/views_liberty_finish.py" --late "$work/${name}_late.lib" \
  --early-outputs "$work/${name}_early_outputs.lib" --corrections "$work/corrections.tsv" \
  --flat "$work/arrivals_flat.tsv" --parent "$work/arrivals_parent.tsv" --model "$work/arrivals_model.tsv" \
  --out-late "$views/${name}_late.lib" --out-early "$views/${name}_early.lib"
