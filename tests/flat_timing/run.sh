#!/usr/bin/env bash
# Flat timing of the top and its eight slices, each mode at SS and FF
#
# CHECK_PNR_RUN runs a layout session on a script. FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST,
# FLAT_TOP_SPEF and FLAT_SLICE_SPEF override the final netlists and parasitics of the flow.
# OUT sets the build folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/checks/flat_timing}
slice_results=$root/build/ren_slice/pnr/results/asap7/ren_slice/base
top_place=$root/build/ren_top/pnr/results/asap7/ren_top/base/3_place.odb
# The top's final netlist and parasitics come from its routed timing ECO
top_results=$root/build/ren_top/pnr/results/asap7/ren_top/eco
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_results/6_final.v}
export FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-$slice_results/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_results/6_final.spef}
export FLAT_SLICE_SPEF=${FLAT_SLICE_SPEF:-$slice_results/6_final.spef}

fail() {
  echo "flat: $*"
  echo "FLAT TIMING FAIL"
  exit 1
}

[ -n "${CHECK_PNR_RUN:-}" ] || fail "CHECK_PNR_RUN is not set"
tech=$root/build/tech/tech.mk
[ -f "$tech" ] || fail "no technology set-up in build/tech"
for file in "$FLAT_TOP_NETLIST" "$FLAT_SLICE_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_SLICE_SPEF"; do
  [ -s "$file" ] || fail "missing $file"
done

# Refuse a final netlist that a newer placement has outdated
for pair in "$slice_results/3_place.odb:$FLAT_SLICE_NETLIST" "$top_place:$FLAT_TOP_NETLIST"; do
  place=${pair%%:*}
  file=${pair#*:}
  [ ! "$place" -nt "$file" ] || fail "$file is older than $place"
done
tech_list() {
  sed -n "s/^$1 := //p" "$tech"
}
export FLAT_LEFS="$(tech_list TECH_LEF) $(tech_list TECH_CELL_LEFS) $(tech_list TECH_MACRO_LEFS)"
macro_libs=$(tech_list TECH_MACRO_LIBS)
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out/summary.txt"

echo "flat: top $FLAT_TOP_NETLIST"
echo "flat: slice $FLAT_SLICE_NETLIST"
printf '%-6s %-5s %12s %14s %12s %14s\n' mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps > "$out/summary.txt"
failed=0
for mode in func shift; do
  for corner in slow fast; do
    case $corner in
      slow) export FLAT_LIBS="$(tech_list TECH_LIBS_SS) $macro_libs" ;;
      fast) export FLAT_LIBS="$(tech_list TECH_LIBS_FF) $macro_libs" ;;
    esac
    export FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$root/constraints/ren_top.$mode.sdc
    log=$out/$mode.$corner.log
    echo "flat: timing $mode at $corner, log in $log"
    (cd "$root" && $CHECK_PNR_RUN "$root/tests/flat_timing/flat_timing.tcl") > "$log" 2>&1 \
      || { tail -n 20 "$log"; fail "$mode $corner: session failed"; }

    # Every driver with a load must have its parasitics
    unannotated=$(sed -n 's/^flat: annotation \([0-9]*\) loaded drivers without parasitics.*/\1/p' "$log")
    [ -n "$unannotated" ] || fail "$mode $corner: no annotation count in $log"
    grep '^flat: annotation' "$log"
    [ "$unannotated" -eq 0 ] || failed=1

    result=$(grep "^flat: result $mode $corner " "$log")
    read -r setup_wns setup_tns hold_wns hold_tns < <(echo "$result" | \
      sed -n 's/.* setup_wns \(\S*\) setup_tns \(\S*\) hold_wns \(\S*\) hold_tns \(\S*\)$/\1 \2 \3 \4/p')
    [ -n "${hold_tns:-}" ] || fail "$mode $corner: no result line in $log"
    printf '%-6s %-5s %12s %14s %12s %14s\n' "$mode" "$corner" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" >> "$out/summary.txt"
    echo "$result"
    for slack in "$setup_wns" "$hold_wns"; do
      awk -v s="$slack" 'BEGIN { exit !(s + 0 < 0 || s !~ /^-?[0-9]+(\.[0-9]+)?$/) }' && failed=1
    done
    unset setup_wns setup_tns hold_wns hold_tns
  done
done

cat "$out/summary.txt"
[ $failed -eq 0 ] || fail "negative slack or missing parasitics, see $out/summary.txt"
echo "FLAT TIMING PASS"
