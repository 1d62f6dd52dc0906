#!/bin/sh
# usage: tb/run_bench.sh [--four-state] [RUN...]
# --four-state runs in the project's simulator instead of Verilator
set -eu
cd "$(dirname "$0")/.."

simulator=verilator
if [ "${1:-}" = "--four-state" ]; then
    simulator=four-state
    shift
fi

out=build/tb/$simulator
mkdir -p "$out"

# design files and runs come from design.json once it lists them, and the kit's cell models are added
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files="$(ls rtl/*.sv) sim/fakeregfile_128x64.sv $cells tb/galjoen_pis_tb.sv"
runs="smoke arith pix_reset fab_reset config repair backpressure busy workload center_stream ahb short_waves"
period=0.909
if [ -f design.json ]; then
    files="$(python3 -c 'import json, os; d = json.load(open("design.json"))
print(" ".join(os.path.expandvars(f) for f in d["files"] + d["bench"]["files"]))') $cells"
    runs=$(python3 -c 'import json; print(" ".join(p.split("=", 1)[1].split()[0]
for p in json.load(open("design.json"))["bench"]["plusargs"]))')
    period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
fi
[ $# -gt 0 ] && runs="$*"

if [ $simulator = verilator ]; then
    start=$(date +%s)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb --top galjoen_pis_tb \
        -Mdir "$out/obj" -o bench -j 4 $files > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
    echo "build $(($(date +%s) - start)) s"
fi

failed=0
total=0
for run in $runs; do
    log=$out/$run.log
    begin=$(date +%s.%N)
    if [ $simulator = verilator ]; then
        "$out/obj/bench" +test=$run +period_ns=$period > "$log" 2>&1 || true
    else
        tools/sim.sh -Itb $files --top galjoen_pis_tb --seed 1 +test=$run +period_ns=$period > "$log" 2>&1 || true
    fi
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        printf '%-14s pass  %6.2f s\n' "$run" "$seconds"
    else
        printf '%-14s FAIL  %6.2f s  (%s)\n' "$run" "$seconds" "$log"
        failed=$((failed + 1))
    fi
done
printf 'all runs %.2f s\n' "$total"
[ $failed -eq 0 ]
