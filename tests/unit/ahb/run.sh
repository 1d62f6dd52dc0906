#!/bin/sh
# an optional argument names another RTL folder, such as a patched copy
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${1:-$root/rtl}
out=${OUT_DIR:-$root/build/ahb/unit}
if [ $# -gt 0 ]; then
    out=${OUT_DIR:-$root/build/ahb/unit_$(basename "$rtl")}
fi
seeds="1 2 3"
failed=0
summary=""

if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set" >&2
    exit 1
fi
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in verilator make; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "$tool not found" >&2
        exit 1
    fi
done
for file in "$cell_model" "$root/tools/sim.sh" "$rtl/pis_ahb.sv" "$rtl/pis_cfg_cdc.sv" \
            "$rtl/pis_sync.sv" "$rtl/pis_reset_sync.sv" "$rtl/pis_clock_gate.sv"; do
    if [ ! -f "$file" ]; then
        echo "$file not found" >&2
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out"

record() {
    summary="$summary$1 $2
"
    if [ "$2" != pass ]; then
        failed=1
    fi
}

passed() {
    [ "$2" -eq 0 ] && grep -q '^BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

lint() {
    name=$1
    shift
    if verilator --lint-only -Wall --timescale 1ps/1ps "$@" > "$out/lint_$name.log" 2>&1; then
        record "lint $name" pass
    else
        record "lint $name" fail
    fi
}

lint pis_ahb "$rtl/pis_ahb.sv"
lint pis_cfg_cdc --top-module pis_cfg_cdc "$rtl/pis_cfg_cdc.sv" "$rtl/pis_sync.sv"
lint pis_sync "$rtl/pis_sync.sv"
lint pis_reset_sync "$rtl/pis_reset_sync.sv"
lint pis_clock_gate --top-module pis_clock_gate "$here/waivers.vlt" "$rtl/pis_clock_gate.sv" "$cell_model"

bench() {
    name=$1
    shift

    for seed in $seeds; do
        log=$out/${name}_sim_$seed.log
        timeout 300 "$root/tools/sim.sh" "$here/$name.sv" "$@" --top "$name" --seed "$seed" \
            --timescale 1ps/1ps "+seed=$seed" > "$log" 2>&1
        if passed "$log" $?; then
            record "$name simulator seed $seed" pass
        else
            record "$name simulator seed $seed" fail
        fi
    done

    if ! timeout 600 verilator --binary --timing --timescale 1ps/1ps -j 4 --top-module "$name" \
            -Mdir "$out/obj_$name" "$here/waivers.vlt" "$here/$name.sv" "$@" \
            > "$out/${name}_verilator_build.log" 2>&1; then
        record "$name verilator build" fail
        return
    fi
    for seed in $seeds; do
        log=$out/${name}_verilator_$seed.log
        timeout 300 "$out/obj_$name/V$name" "+seed=$seed" > "$log" 2>&1
        if passed "$log" $?; then
            record "$name verilator seed $seed" pass
        else
            record "$name verilator seed $seed" fail
        fi
    done
}

bench tb_pis_ahb "$rtl/pis_ahb.sv" "$rtl/pis_reset_sync.sv"
bench tb_pis_cfg_cdc "$rtl/pis_cfg_cdc.sv" "$rtl/pis_sync.sv" "$rtl/pis_reset_sync.sv"
bench tb_pis_wrappers "$rtl/pis_sync.sv" "$rtl/pis_reset_sync.sv" "$rtl/pis_clock_gate.sv" "$cell_model"

printf '%s' "$summary"
if [ "$failed" -ne 0 ]; then
    echo "UNIT FAIL (logs in $out)"
    exit 1
fi
echo "UNIT PASS"
