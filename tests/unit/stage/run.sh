#!/bin/sh
# unit bench of the staging transpose, scheduler and export, in the simulator and in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${OUT_DIR:-build/stage/unit}
mkdir -p "$out"

# the clock gate wrapper instantiates a kit cell, whose model is read as a library
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="rtl/pis_clock_gate.sv rtl/pis_sram_128x64.sv rtl/pis_stage.sv rtl/pis_sched.sv rtl/pis_export.sv
  sim/fakeregfile_128x64.sv tests/unit/stage/stage_tb.sv"
for file in $cells $sources; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

runs="test=random,seed=1 test=random,seed=2 test=random,seed=3 test=reset,seed=4 test=reset,seed=5"
status=0

verilator --binary --timing --assert -Wno-fatal --timescale 1ps/1ps --top-module stage_tb \
  -Mdir "$out/verilator" -o stage_tb $sources -v "$cells" > "$out/verilator_build.log" 2>&1 || {
  echo "verilator build failed, see $out/verilator_build.log"
  exit 1
}

for run in $runs; do
  plusargs=$(echo "$run" | sed 's/^/+/; s/,/ +/g')
  seed=$(echo "$run" | sed 's/.*seed=//')
  log="$out/sim_$run.log"
  if tools/sim.sh $sources -v "$cells" --top stage_tb --seed "$seed" --timescale 1ps/1ps $plusargs > "$log" 2>&1 \
      && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "PASS simulator $run"
  else
    echo "FAIL simulator $run, see $log"
    status=1
  fi
  log="$out/verilator_$run.log"
  if "$out/verilator/stage_tb" $plusargs > "$log" 2>&1 && grep -qx "BENCH PASS" "$log" \
      && ! grep -q "%Error\|BENCH FAIL" "$log"; then
    echo "PASS verilator $run"
  else
    echo "FAIL verilator $run, see $log"
    status=1
  fi
done
exit $status
