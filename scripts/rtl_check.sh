#!/bin/sh
set -eu
bench=$1
work=$2
patch=${3:-}
mkdir -p "$work"

# a bad case runs on a patched copy of the RTL
rtl=rtl
if [ -n "$patch" ]; then
    rm -rf "$work/rtl"
    cp -r rtl "$work/rtl"
    patch -s -p1 -d "$work" < "$patch"
    rtl=$work/rtl
fi

# the clock gate wrapper instantiates the kit's cell, so its model is read from the platform.
# CHECK_DEFINES holds NAME=VALUE words, for example FBC_NUM_PORTS=4 for a derivative
{
    for define in ${CHECK_DEFINES:-}; do
        echo "+define+$define"
    done
    echo "$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    ls models/*.sv "$rtl"/lib/*.sv "$rtl"/port/*.sv "$rtl"/core/*.sv
    echo "+incdir+tests"
    echo "tests/$bench.sv"
} > "$work/files.f"

status=0
$SIM_BENCH "$bench" -f "$work/files.f" > "$work/simulation.log" 2>&1 || status=$?
grep -v -i 'warning' "$work/simulation.log" || true
if [ "$status" -ne 0 ]; then
    echo "FAIL: the simulator exited with $status, see $work/simulation.log"
    exit 1
fi
grep -q ': PASS$' "$work/simulation.log"
