#!/usr/bin/env bash
# Bench runs on the RTL with the checks that look inside the design
# Usage: scripts/rtl_checks.sh OUT_DIR RTL_DIR [bench plusargs ...]
set -euo pipefail

out=$1
rtl_dir=$2
shift 2
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=("+test=resets")

# The read-data check reaches into u_config, which a netlist names otherwise,
# so only this build defines GIANT_PIP_RTL_CHECKS and signoff's bench never does.
design() { python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))' "$1"; }
rtl=$(design '" ".join(design["files"])' | tr ' ' '\n' | sed "s|^rtl/|$rtl_dir/|")
bench=$(design '" ".join(design["bench"]["files"])')
timescale=$(design 'design["bench"]["timescale"]')
period=$(design 'design["clocks"][0]["period_ns"]')

rm -rf "$out"
mkdir -p "$out"
for file in $rtl; do
  [ -f "$file" ] || { echo "rtl_checks: FAIL, missing $file"; exit 1; }
done

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" -Itb \
    -DGIANT_PIP_RTL_CHECKS --top-module giant_pip_tb -Mdir "$out/obj" -o bench \
    scripts/icg_model.v $rtl $bench > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "rtl_checks: FAIL, the bench did not build"
  exit 1
fi

# The check itself must be in the build
grep -q 'rdata_hold' "$out"/obj/*.cpp 2>/dev/null || { echo "rtl_checks: FAIL, the read-data check is not compiled in"; exit 1; }

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',-')
  timeout 600 "$out/obj/bench" $run +period_ns="$period" > "$out/$name.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q '^BENCH FAIL' "$out/$name.log"; then
    echo "rtl_checks: $name passed"
  else
    grep -m 1 '^BENCH FAIL' "$out/$name.log" || tail -n 3 "$out/$name.log"
    echo "rtl_checks: $name FAIL"
    status=1
  fi
done
exit $status
