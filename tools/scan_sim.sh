#!/usr/bin/env bash
# Simulator call for the scan shift check
#
# Usage: tools/scan_sim.sh FILES.f TOP OUT_DIR
# The cell models carry no timing, so specify blocks are left out and the run is four-state from X.
set -eu

files=$1
top=$2
out=$3

if ! command -v poppy > /dev/null; then
  echo "scan: simulator poppy not found" >&2
  exit 127
fi

cd "$out"
exec poppy sim -f "$files" --top "$top" --seed 1 -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --cache "$out/cache"
