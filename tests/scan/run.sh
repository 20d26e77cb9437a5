#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist, with random functional inputs
# in every shift cycle, and two wrong netlists that must fail: a miswired
# chain, and a flop that leaves its scan path when a functional input is high
set -u
cd "$(dirname "$0")/../.."

flow_dir=${FLOW_DIR:-build/flow}
netlist=${SCAN_NETLIST:-$flow_dir/7_place.v}
chain_file=${SCAN_CHAINS:-$flow_dir/6_stitch.chains}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
simulator=${SIMULATOR:-make -s --no-print-directory -f tools/checks.mk check-simulation}
time_limit=${SCAN_TIME_LIMIT:-900}
out=${SCAN_OUT:-build/checks/scan}
model_dir=$flow_home/platforms/asap7/verilog/stdcell

# name, netlist, chain file, expected verdict, words the verdict must hold
cases=(
  "design|$netlist|$chain_file|PASS|16 chains"
  "miswired|tests/cases/scan_miswired/lre.v|tests/cases/scan_miswired/6_stitch.chains|FAIL|chains 5 differ"
  "d_selected|tests/cases/scan_d_selected/lre.v|tests/cases/scan_d_selected/6_stitch.chains|FAIL|chains 3 differ"
)

# Chain file to the testbench's include
# Every line must be a comment, a chain header or an element, and the
# counts in each header must match its elements.
read_chains() {
  awk '
    function fail(message) { print "chain file: " message; broken = 1; exit 1 }
    /^#/ || /^[ \t]*$/ { next }
    $1 == "chain" && NF == 10 && $5 == "flops" && $7 == "lockups" && $9 == "inversions" {
      chain = $2
      if (chain !~ /^[0-9]+$/ || $3 != "scan_in[" chain "]" || $4 != "scan_out[" chain "]")
        fail("line " NR " names other ports than its index: " $0)
      if (chain in flops)
        fail("chain " chain " appears twice")
      flops[chain] = $6; lockups[chain] = $8; inversions[chain] = $10
      chains++
      next
    }
    NF == 6 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && ($4 == "flop" || $4 == "lockup") {
      if (!($1 in flops))
        fail("line " NR " comes before the header of chain " $1)
      if ($2 != elements[$1] + 0)
        fail("line " NR " is shift position " $2 ", not " elements[$1] + 0)
      elements[$1]++
      counted[$1, $4]++
      next
    }
    { fail("unparsed line " NR ": " $0) }
    END {
      if (broken) exit 1
      if (chains != 16) { print "chain file: " chains + 0 " chains, not 16"; exit 1 }
      for (chain = 0; chain < 16; chain++) {
        if (!(chain in flops)) { print "chain file: no chain " chain; exit 1 }
        if (counted[chain, "flop"] != flops[chain] || counted[chain, "lockup"] != lockups[chain]) {
          print "chain file: chain " chain " lists " counted[chain, "flop"] + 0 " flops and " \
                counted[chain, "lockup"] + 0 " lockups, its header " flops[chain] " and " lockups[chain]
          exit 1
        }
        if (flops[chain] > longest) longest = flops[chain]
        list_flops = list_flops sep flops[chain]
        list_lockups = list_lockups sep lockups[chain]
        list_inverts = list_inverts sep (inversions[chain] % 2)
        sep = ", "
      }
      print "localparam int Chains = 16;"
      print "localparam int MaxFlops = " longest ";"
      print "localparam int ChainFlops [16] = " "\x27{" list_flops "};"
      print "localparam int ChainLockups [16] = " "\x27{" list_lockups "};"
      print "localparam bit ChainInverts [16] = " "\x27{" list_inverts "};"
    }
  ' "$1"
}

passed=0
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name netlist chains expected words <<< "$entry"
  dir=$out/$name
  log=$dir/sim.log
  rm -rf "$dir"
  mkdir -p "$dir"
  verdict=BROKEN
  reason=
  seconds=0

  if [ ! -f "$netlist" ] || [ ! -f "$chains" ]; then
    reason="cannot read $netlist or $chains"
  elif ! ls "$model_dir"/asap7sc7p5t_*_RVT_TT_*.v > /dev/null 2>&1; then
    reason="no cell models in $model_dir"
  elif ! read_chains "$chains" > "$dir/chains.svh"; then
    reason=$(tail -1 "$dir/chains.svh")
  else
    # The kit models RVT cells only. The threshold flavours share their
    # function, so the netlist copy names the RVT cell throughout.
    # Chain elements also get 1 ps from clock to output. With zero delays a
    # flop deeper in the clock tree would otherwise take its neighbour's new
    # bit on the same edge.
    sed -E -e 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' \
      -e 's/^(\s*)(SDFHx[1-4]|DLLx[1-3])_ASAP7_75t_R /\1\2_delayed /' "$netlist" > "$dir/lre.v"
    {
      ls "$model_dir"/asap7sc7p5t_*_RVT_TT_*.v "$model_dir"/empty.v
      echo tests/scan/delayed_cells.sv
      ls tb/macros/*.sv
      echo "$dir/lre.v"
      echo "+incdir+$dir"
      echo tests/scan/tb_scan.sv
    } > "$dir/files.f"

    start=$(date +%s)
    timeout "$time_limit" $simulator SIM_LIST="$dir/files.f" SIM_TOP=tb SIM_LOG="$log" 2> "$dir/make.log"
    status=$?
    seconds=$(( $(date +%s) - start ))

    # Only an exit code that agrees with the verdict line counts
    if [ $status -eq 124 ]; then
      reason="no verdict within $time_limit s"
    elif [ $status -eq 0 ] && grep -q '^scan shift: PASS' "$log"; then
      verdict=PASS
    elif [ $status -ne 0 ] && grep -q '^scan shift: FAIL' "$log"; then
      verdict=FAIL
    else
      reason="exit $status without its verdict line"
    fi
  fi

  line=$(grep -m 1 '^scan shift:' "$log" 2> /dev/null)
  if [ "$verdict" = "$expected" ] && [[ "$line" == *"$words"* ]]; then
    passed=$((passed + 1))
    echo "ok    $name: $verdict as expected ($seconds s)"
  else
    failed=$((failed + 1))
    echo "MISS  $name: $verdict, expected $expected${reason:+ ($reason)}"
  fi
  grep '^chain \|^scan shift:' "$log" 2> /dev/null | head -20 | sed 's/^/      /'
  if [ "$verdict" = BROKEN ]; then
    cat "$dir/make.log" "$log" 2> /dev/null | grep -m 10 -i 'error' | sed 's/^/      /'
  fi
done

if [ $failed -eq 0 ]; then
  echo "scan-sim: PASS ($passed cases)"
else
  echo "scan-sim: FAIL ($failed of $((passed + failed)) cases)"
fi
[ $failed -eq 0 ]
