#!/bin/bash
# Trial of an ECO edit script on a routed database, then its proof against an RTL copy:
#   tools/eco_edit_trial.sh WORK_DIR START_ODB EDIT_TCL RTL_ROOT THREADS
# RTL_ROOT holds design.json and the RTL it lists, relative to the repository.
set -euo pipefail
work=$1 start=$2 edit=$3 rtl_root=$4 threads=$5

rm -rf "$work"
mkdir -p "$work/layout"
STAGE_DIR=$work/layout ECO_START=$start ECO_EDIT=$edit \
  laypnr -exit -no_splash -threads "$threads" -log "$work/layout/trial.log" checks/eco_edit_trial.tcl > /dev/null 2>&1 \
  || { grep -v '^\[INFO' "$work/layout/trial.log" | tail -20; exit 1; }
grep '^trial:\|worst slack' "$work/layout/trial.log"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
  "$rtl_root/design.json" "$rtl_root")
tools/prove.sh "$work/proof" "$work/layout/packetizer.v" build/packetizer/synth/stages "$threads" $files
