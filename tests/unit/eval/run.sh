#!/bin/sh
# unit bench of the evaluation array at 4 to 8 lanes
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${OUT_DIR:-build/eval/unit}
mkdir -p "$out"

# the kit's own cell models, read where they lie, stand behind the clock gate wrapper
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="$cells rtl/pis_clock_gate.sv rtl/pis_eval_lane.sv rtl/pis_eval_array.sv tests/unit/eval/pis_eval_array_tb.sv"
for file in $sources tests/unit/eval/vectors.py; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

case ${1:-both} in
  sim) simulators=sim ;;
  verilator) simulators=verilator ;;
  both) simulators="sim verilator" ;;
  *) echo "usage: $0 [sim|verilator|both]"; exit 2 ;;
esac

if ! python3 tests/unit/eval/vectors.py --seed 1 --output "$out/vectors.hex" > "$out/vectors.log" 2>&1; then
  echo "FAIL vector generation, see $out/vectors.log"
  exit 1
fi
cat "$out/vectors.log"

status=0
for lanes in 8 7 6 5 4; do
  for simulator in $simulators; do
    log=$out/${simulator}_lanes$lanes.log
    if [ "$simulator" = sim ]; then
      timeout 600 tools/sim.sh $sources --top pis_eval_array_tb -GLANES=$lanes --timescale 1ps/1ps --seed 1 \
        +vectors=$out/vectors.hex > "$log" 2>&1
      result=$?
    else
      build=$out/verilator_lanes$lanes
      if timeout 600 verilator --binary --timing --assert -Wno-fatal --timescale 1ps/1ps -j 4 \
          --top-module pis_eval_array_tb -GLANES=$lanes -Mdir "$build" -o bench $sources > "$build.log" 2>&1; then
        timeout 300 "$build/bench" +vectors=$out/vectors.hex > "$log" 2>&1
        result=$?
      else
        echo "verilator build failed, see $build.log" > "$log"
        result=1
      fi
    fi
    if [ $result -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|^ERROR" "$log"; then
      echo "PASS $simulator, $lanes lanes: $(grep 'evaluated values checked' "$log")"
    else
      echo "FAIL $simulator, $lanes lanes, see $log"
      status=1
    fi
  done
done
exit $status
