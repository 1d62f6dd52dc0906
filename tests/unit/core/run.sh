#!/bin/sh
# unit benches of the input, selection and completion units and a smoke run of the top, in the
# simulator and in Verilator
# RTL_DIR points the benches at another copy of the RTL (default rtl), ONLY names one bench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/core/unit}
mkdir -p "$out"
status=0

# run_bench BENCH LANES RUNS SOURCES..., where LANES is 0 for a bench without that parameter
run_bench() {
  bench=$1
  lanes=$2
  runs=$3
  shift 3
  if [ -n "$ONLY" ] && [ "$ONLY" != "$bench" ]; then
    return
  fi
  name=$bench
  sim_parameters=""
  verilator_parameters=""
  if [ "$lanes" != 0 ]; then
    name=$bench.lanes$lanes
    sim_parameters="-G LANES=$lanes"
    verilator_parameters="-GLANES=$lanes"
  fi
  sources="$* tests/unit/core/$bench.sv"
  for file in $sources; do
    if [ ! -f "$file" ]; then
      echo "FAIL $name: missing $file"
      status=1
      return
    fi
  done

  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ps/1ps -j 4 --top-module "$bench" \
      $verilator_parameters -Mdir "$out/$name.verilator" -o "$bench" $sources > "$out/$name.verilator_build.log" 2>&1; then
    echo "FAIL $name: verilator build, see $out/$name.verilator_build.log"
    status=1
    return
  fi

  for run in $runs; do
    plusargs=$(echo "$run" | sed 's/^/+/; s/,/ +/g')
    seed=$(echo "$run" | sed 's/.*seed=//')
    log="$out/$name.sim.$run.log"
    if tools/sim.sh $sources --top "$bench" $sim_parameters --seed "$seed" --timescale 1ps/1ps $plusargs > "$log" 2>&1 \
        && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS simulator $name $run"
    else
      echo "FAIL simulator $name $run, see $log"
      status=1
    fi
    log="$out/$name.verilator.$run.log"
    if timeout 300 "$out/$name.verilator/$bench" $plusargs +verilator+seed+"$seed" > "$log" 2>&1 \
        && grep -qx "BENCH PASS" "$log" && ! grep -q "%Error\|BENCH FAIL" "$log"; then
      echo "PASS verilator $name $run"
    else
      echo "FAIL verilator $name $run, see $log"
      status=1
    fi
  done
}

run_bench input_tb 0 "test=repairs,seed=1 test=repairs,seed=2 test=slots,seed=3 test=capture,seed=4 test=random,seed=5 test=random,seed=6" \
  "$rtl/pis_input.sv" "$rtl/pis_slot_alloc.sv" "$rtl/pis_select.sv"

# the kit's cell models stand behind the clock gate wrapper
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

run_bench complete_tb 0 "test=stream,seed=1 test=pauses,seed=2 test=toggle,seed=3 test=burst,seed=6 test=random,seed=4 test=random,seed=5" \
  "$rtl/pis_complete.sv" "$rtl/pis_clock_gate.sv" "$rtl/pis_sram_128x64.sv" sim/fakeregfile_128x64.sv "$cells"

# the whole top with a short traffic
run_bench top_tb 8 "test=mixed,seed=1 test=mixed,seed=2 test=center,seed=3" \
  $(ls "$rtl"/*.sv) sim/fakeregfile_128x64.sv "$cells"
run_bench top_tb 6 "test=mixed,seed=4" $(ls "$rtl"/*.sv) sim/fakeregfile_128x64.sv "$cells"

exit $status
