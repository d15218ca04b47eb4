#!/usr/bin/env bash
# Four-state reset check of ren_top
#
# Usage: tests/xcheck/run.sh [simulator options, such as -DNAME]
# RTL_ROOT takes the sources from another tree (a broken copy, say).
# OUT sets the build folder (default build/xcheck).
# RANDOM_STARTS sets how many random-start runs follow the run from X (default 3).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=${RTL_ROOT:-$root}
out=${OUT:-$root/build/xcheck}
random_starts=${RANDOM_STARTS:-3}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.trace "$out/files.f"

# list the sources from the design description, then the cell models
echo "xcheck: sources from $rtl_root/design.json"
python3 - "$rtl_root" "$root/tests/xcheck/xcheck_tb.sv" > "$out/files.f" <<'PY' || fail "cannot list the sources"
import json, os, sys, glob
rtl_root, bench = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(rtl_root, "design.json")))
if design["top"] != "ren_top":
    sys.exit("design.json names top %s, not ren_top" % design["top"])
files = [os.path.join(rtl_root, f) for f in design["files"]]
files += sorted(glob.glob(os.path.join(rtl_root, "rtl", "macros", "*.sv")))
files.append(bench)
missing = [f for f in files if not os.path.isfile(f)]
if missing:
    sys.exit("missing source: " + ", ".join(missing))
print("\n".join(files))
PY
echo "xcheck: $(wc -l < "$out/files.f") files"

# run one simulation and judge its log
run() {
  local name=$1 start=$2
  shift 2
  local log="$out/$name.log"
  echo "xcheck: $name run, start $start, log in $log"
  "$root/tools/xcheck.sh" "$out/files.f" xcheck_tb "$out" "$start" ren_top "$@" > "$log" 2>&1
  local status=$?
  grep '^xcheck:' "$log"
  if [ $status -ne 0 ]; then
    grep -v -e '^xtrace ' -e '^xcheck:' "$log" | tail -n 20
    fail "$name run: simulator exited with $status"
  fi
  grep -q '^XCHECK FAIL' "$log" && fail "$name run: the bench reported a failure"
  grep -q '^XCHECK PASS' "$log" || fail "$name run: no pass line in the log"
  grep -Eq '^xcheck: [1-9][0-9]* samples, 0 unknown, 0 high' "$log" || fail "$name run: no sample count in the log"
  grep '^xtrace ' "$log" > "$out/$name.trace"
  [ -s "$out/$name.trace" ] || fail "$name run: no trace in the log"
}

# run from X: no control output may be unknown, or high without a request
run four_state x "$@"

# Run from random starts as well, because an unknown condition in an if or
# case takes a known branch and can hide a missing reset. Every trace must
# match the run from X.
for seed in $(seq 1 "$random_starts"); do
  run "random_$seed" "random:$seed" "$@"
  if ! cmp -s "$out/four_state.trace" "$out/random_$seed.trace"; then
    diff "$out/four_state.trace" "$out/random_$seed.trace" | head -n 10
    fail "random start $seed gives other control outputs than the run from X"
  fi
  echo "xcheck: random start $seed matches the run from X"
done

echo "XCHECK PASS"
