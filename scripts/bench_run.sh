#!/bin/sh
set -eu
# usage: bench_run.sh SOURCES PARTITION TEST PORTS WORK [PLUSARGS]
# SOURCES holds rtl/, tb/ and models/; PARTITION is rtl for its RTL or the path of a routed partition netlist
sources=$1
partition=$2
test=$3
ports=$4
work=$5
plusargs=${6:-}
mkdir -p "$work"
cells=$PLATFORM_DIR/verilog/stdcell

# The kit has models of its RVT cells only. The LVT cells have the same functions, so their models are
# copies with the names changed.
{
    echo "+define+FBC_NUM_PORTS=$ports"
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if [ "$partition" != rtl ]; then
        echo "$cells/empty.v"
        for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
            case $model in *SEQ*) continue;; esac
            echo "$model"
        done
        for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
            lvt=$work/$(basename "$model" .v)_lvt.v
            sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$lvt"
            echo "$lvt"
        done
    fi
    ls "$sources"/models/*.sv "$sources"/rtl/lib/*.sv "$sources"/rtl/core/*.sv
    if [ "$partition" = rtl ]; then
        ls "$sources"/rtl/port/*.sv
    else
        echo "$partition"
    fi
    for file in fbc_tb_pkg fbc_model_pkg fbc_die_model fbc_tb; do
        echo "$sources/tb/$file.sv"
    done
} > "$work/files.f"

log=$work/$test.log
status=0
$SIM_BENCH fbc_tb -f "$work/files.f" "+test=$test" +seed=1 $plusargs > "$log" 2>&1 || status=$?
grep -E 'MISMATCH|BENCH|checks,' "$log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
    echo "FAIL: $test at $ports ports on $partition, see $log"
    exit 1
fi
echo "PASS: $test at $ports ports on $partition"
