#!/usr/bin/env bash
# Scan shift through every chain of a level
#
# Usage: tests/scan/run.sh LEVEL
# CHECK_PNR_RUN runs a layout session on a script, CHECK_SIM is the simulator wrapper.
# SCAN_DB and SCAN_CHAINS override the database and the chain report, SCAN_NETLIST the level's
# netlist and SCAN_SLICE_NETLIST the slice netlist that the top reads. OUT sets the build folder.
set -u

level=${1:?usage: tests/scan/run.sh LEVEL}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/scan/$level}
results=$root/build/$level/pnr/results/asap7/$level/base
chains=${SCAN_CHAINS:-$root/build/$level/pnr/reports/asap7/$level/base/scan_chains.rpt}

fail() {
  echo "scan: $level: $*"
  echo "SCAN FAIL $level"
  exit 1
}

[ -n "${CHECK_PNR_RUN:-}" ] || fail "CHECK_PNR_RUN is not set"
[ -n "${CHECK_SIM:-}" ] || fail "CHECK_SIM is not set"
[ -f "$root/build/tech/tech.mk" ] || fail "no technology set-up in build/tech"
[ -f "$chains" ] || fail "no chain report $chains"

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.v "$out"/*.sv "$out/files.f"

# Write the stitched netlist from a saved stage of the level
if [ -n "${SCAN_NETLIST:-}" ]; then
  [ -f "$SCAN_NETLIST" ] || fail "no netlist $SCAN_NETLIST"
  echo "scan: $level: netlist $SCAN_NETLIST"
  cp "$SCAN_NETLIST" "$out/$level.v"
else
  # Take the newest, since a rerun leaves the later stages of the run before it in place
  db=${SCAN_DB:-$(ls -t "$results"/{6_final,5_route,4_cts,3_place}.odb 2> /dev/null | head -n 1)}
  [ -n "$db" ] && [ -f "$db" ] || fail "no stitched database under $results"
  echo "scan: $level: netlist from $db"
  CHECK_DB=$db CHECK_NETLIST=$out/$level.v $CHECK_PNR_RUN "$root/tests/scan/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
    || { tail -n 20 "$out/netlist.log"; fail "netlist not written"; }
  grep '^write_netlist:' "$out/netlist.log"
fi

netlists=("$out/$level.v")
if [ "$level" = ren_top ]; then
  slice_netlist=${SCAN_SLICE_NETLIST:-$root/build/checks/scan/ren_slice/ren_slice.v}
  [ -f "$slice_netlist" ] || fail "no slice netlist $slice_netlist (run the slice first)"
  netlists=("$slice_netlist" "${netlists[@]}")
fi

# Build the cell models from the slow Liberty, since the kit's Verilog names only RVT cells
libs=$(sed -n 's/^TECH_LIBS_SS := //p' "$root/build/tech/tech.mk")
[ -n "$libs" ] || fail "no SS Liberty in build/tech/tech.mk"
reads=""
for lib in $libs; do
  reads+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "${reads}write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -n 20 "$out/cells.log"; fail "cell models not built"; }
echo "scan: $level: $(grep -c '^module' "$out/cells.v") cell models from $(echo $libs | wc -w) Liberty files"

# Stub the pinless cells, and use the RTL's own models of the clock gate and the macro
models=("$out/cells.v" "$root/rtl/macros/ICGx1_ASAP7_75t_L.sv" "$root/rtl/macros/fakeregfile_64x64.sv")
python3 "$root/tests/scan/stub_cells.py" --models "${models[@]}" --netlists "${netlists[@]}" --out "$out/stubs.v" \
  || fail "cells without a model"

# Write the bench and the file list
python3 "$root/tests/scan/make_bench.py" --netlist "$out/$level.v" --top "$level" --chains "$chains" --out "$out/scan_tb.sv" \
  || fail "bench not written"
printf '%s\n' "${models[@]}" "$out/stubs.v" "${netlists[@]}" "$out/scan_tb.sv" > "$out/files.f"

# Shift
echo "scan: $level: simulating, log in $out/sim.log"
start=$(date +%s)
"$CHECK_SIM" "$out/files.f" scan_tb "$out" > "$out/sim.log" 2>&1
status=$?
grep '^scan:' "$out/sim.log" | grep -v 'cycles shifted$'
echo "scan: $level: simulation took $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || { grep -v '^scan:' "$out/sim.log" | tail -n 20; fail "simulator exited with $status"; }
count=$(grep -c '^scan: chain [0-9]* length' "$out/sim.log")
expected=$(grep -cv -e '^#' -e '^\s*$' "$chains")
[ "$count" -eq "$expected" ] || fail "$count of $expected chains reported"
grep -Eq '^scan: chain [0-9]+ .* [1-9][0-9]* errors' "$out/sim.log" && fail "a chain shifted wrongly"
[ "$(grep -Ec '^scan: chain [0-9]+ .* 0 errors$' "$out/sim.log")" -eq "$expected" ] || fail "not every chain ended clean"
echo "SCAN PASS $level"
