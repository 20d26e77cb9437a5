#!/usr/bin/env bash
# Four-state reset simulation of the RTL, and the unreset case that must fail
set -u
cd "$(dirname "$0")/../.."

simulator=${SIMULATOR:-make -s --no-print-directory -f tools/checks.mk check-simulation}
time_limit=${XRESET_TIME_LIMIT:-900}
out=${XRESET_OUT:-build/checks/xreset}

# RTL in the order of design.json, the package first
rtl_files=${RTL_FILES:-$(python3 -c 'import glob, json; files = []; \
  [files.append(f) for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p)) if f not in files]; \
  print(" ".join(files))')}

# name, design files, expected verdict, words the log must hold
cases=(
  "rtl|$rtl_files|PASS|reset check: PASS"
  "unreset_ready|tests/cases/xreset_unreset_ready/lre.sv|FAIL|unknown: rx_tready"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name design expected words <<< "$entry"
  dir=$out/$name
  log=$dir/sim.log
  rm -rf "$dir"
  mkdir -p "$dir"
  verdict=BROKEN
  reason=
  seconds=0

  missing=
  for file in $design; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -z "$design" ] || [ -n "$missing" ]; then
    reason="cannot read${missing:- the RTL file list}"
  else
    {
      ls tb/macros/*.sv tb/cells/*.sv cells/*.sv
      printf '%s\n' $design
      echo tests/xreset/tb_xreset.sv
    } > "$dir/files.f"

    start=$(date +%s)
    timeout "$time_limit" $simulator SIM_LIST="$dir/files.f" SIM_TOP=tb SIM_LOG="$log" 2> "$dir/make.log"
    status=$?
    seconds=$(( $(date +%s) - start ))

    # Only an exit code that agrees with the verdict line counts
    if [ $status -eq 124 ]; then
      reason="no verdict within $time_limit s"
    elif [ $status -eq 0 ] && grep -q '^reset check: PASS' "$log"; then
      verdict=PASS
    elif [ $status -ne 0 ] && grep -q '^reset check: FAIL' "$log"; then
      verdict=FAIL
    else
      reason="exit $status without its verdict line"
    fi
  fi

  if [ "$verdict" = "$expected" ] && grep -q "^$words" "$log"; then
    passed=$((passed + 1))
    echo "ok    $name: $verdict as expected ($seconds s)"
  else
    failed=$((failed + 1))
    echo "MISS  $name: $verdict, expected $expected${reason:+ ($reason)}"
  fi
  grep '^unknown: \|^traffic: \|^reset check:' "$log" 2> /dev/null | head -24 | sed 's/^/      /'
  if [ "$verdict" = BROKEN ]; then
    cat "$dir/make.log" "$log" 2> /dev/null | grep -m 10 -i 'error' | sed 's/^/      /'
  fi
done

if [ $failed -eq 0 ]; then
  echo "xreset-sim: PASS ($passed cases)"
else
  echo "xreset-sim: FAIL ($failed of $((passed + failed)) cases)"
fi
[ $failed -eq 0 ]
