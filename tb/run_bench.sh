#!/usr/bin/env bash
# Build and run the top-level testbench

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/bench
taps=""
tests=(workload sample_path lms tapstore axi reset_core reset_cfg reset_obs align overflow directed clips)

usage() {
  echo "usage: tb/run_bench.sh [-t TAPS] [test ...]"
  exit 2
}

while getopts "t:h" option; do
  case $option in
    t) taps=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Build a copy of the bench that sets TAPS when asked, since the bench itself never overrides it
bench=tb/ilvaite_hrc_tb.sv
objects=$out/obj
if [ -n "$taps" ]; then
  mkdir -p "$out/taps$taps"
  sed "s/^endmodule/  defparam dut.TAPS = $taps;\nendmodule/" $bench > "$out/taps$taps/ilvaite_hrc_tb.sv"
  bench=$out/taps$taps/ilvaite_hrc_tb.sv
  objects=$out/obj_taps$taps
fi

echo "building $bench into $objects"
mkdir -p "$out/logs"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itb \
    --top-module ilvaite_hrc_tb -Mdir "$objects" \
    rtl/*.sv tb/models/*.sv "$bench" > "$out/logs/build.log" 2>&1; then
  tail -30 "$out/logs/build.log"
  echo "build failed"
  exit 1
fi

failed=0
for test in "${tests[@]}"; do
  log=$out/logs/${test}${taps:+_taps$taps}.log
  start=$(date +%s.%N)
  "$objects/Vilvaite_hrc_tb" +test="$test" +period_ns=1.0 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-12s %s  %6.2f s  %s\n" "$test" "$verdict" "$seconds" "$(grep -c '^ERROR' "$log") errors"
  grep '^FIGURE' "$log" | sed 's/^/             /'
done

echo "$failed of ${#tests[@]} runs failed"
[ $failed -eq 0 ]
