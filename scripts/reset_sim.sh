#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=${2:-build/checks/reset_sim}
timeout_seconds=${RESET_SIM_TIMEOUT:-600}
failures=0

for level in tcu_slice tcu; do
  case $level in
    tcu_slice) bench=reset_slice_tb ;;
    tcu) bench=reset_top_tb ;;
  esac
  folder=$out/$level
  mkdir -p "$folder"
  rm -f "$folder/sim.vvp" "$folder/sim.log"
  start=$(date +%s.%N)

  if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    result="FAIL Icarus not found"
  elif ! iverilog -g2012 -o "$folder/sim.vvp" -s $bench tests/sim/$bench.sv "$rtl"/*.sv tests/models/*.v \
      > "$folder/compile.log" 2>&1; then
    result="FAIL compile: $(grep -m1 -i 'error' "$folder/compile.log")"
  else
    timeout "$timeout_seconds" vvp -n "$folder/sim.vvp" > "$folder/sim.log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "^RESET SIM $level PASS$" "$folder/sim.log" \
        && ! grep -qi "fatal\|error" "$folder/sim.log"; then
      result=PASS
    elif [ $code -eq 124 ]; then
      result="FAIL timeout after $timeout_seconds s"
    else
      result="FAIL $(grep -m1 '^X/Z\|FAIL\|fatal\|rror' "$folder/sim.log" || echo "exit $code")"
    fi
  fi

  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-10s %5.1f s  %s\n' $level $seconds "$result"
  if [ -f "$folder/sim.log" ]; then
    grep '^unknown at start\|^reset \|^X/Z' "$folder/sim.log" | head -6 | sed 's/^/    /'
  fi
  [ "$result" = PASS ] || failures=$((failures + 1))
done

if [ $failures -eq 0 ]; then
  echo "RESET SIM PASS"
else
  echo "RESET SIM FAIL ($failures of 2 levels)"
  exit 1
fi
