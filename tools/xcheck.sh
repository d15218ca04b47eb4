#!/usr/bin/env bash
# Simulator call for the reset check
#
# Usage: tools/xcheck.sh FILES.f TOP OUT_DIR START DUT [more simulator options]
#   START x          every register and memory starts unknown (the simulator's default)
#   START random:N   the DUT module and all below it run in two states from random start N
set -eu

files=$1
top=$2
out=$3
start=$4
dut=$5
shift 5

if ! command -v poppy > /dev/null; then
  echo "xcheck: simulator poppy not found" >&2
  exit 127
fi

case "$start" in
  x)        start_options=() ;;
  random:*) start_options=(--two-state="$start" --two-state-module "$dut") ;;
  *)        echo "xcheck: unknown start $start" >&2; exit 2 ;;
esac

cd "$out"
exec poppy sim -f "$files" --top "$top" --seed 1 --threads 2 --build-threads 2 \
  --cache "$out/cache" "${start_options[@]}" "$@"
