#!/usr/bin/env bash
# Escape-ring simulation of joined blansko_er bridges in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${RING_SIM_OUT:-build/s1/ring/run}
rtl_root=${RING_SIM_RTL:-rtl}
mkdir -p "$out"

# run-time copies of the kit's cell models that Icarus can read
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
for library in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
    python3 scripts/strip_specify.py "$cells/asap7sc7p5t_$library.v" > "$out/$library.v"
done

# RING_SIM_BENCH=loop takes the one-bridge loop; RING_SIM_BRIDGES sets the
# number of bridges on the ring, 2 unless given
if [ "${RING_SIM_BENCH:-ring}" = loop ]; then
    bench=(tests/ring/er_loop_tb.sv)
else
    bench=(-Per_ring_tb.BRIDGES="${RING_SIM_BRIDGES:-2}" tests/ring/er_ring_tb.sv)
fi
iverilog -g2012 -o "$out/ring_sim.vvp" \
    "$out"/SEQ_RVT_TT_220101.v "$out"/SIMPLE_RVT_TT_201020.v \
    "$out"/AO_RVT_TT_201020.v "$out"/INVBUF_RVT_TT_201020.v \
    model/fakeregfile_128x64.v \
    "$rtl_root"/lib/*.v "$rtl_root"/channel/*.v "$rtl_root"/top/*.v \
    "${bench[@]}"

vvp -n "$out/ring_sim.vvp" "$@" | tee "$out/ring_sim.log"
grep -q "^RING SIM PASS" "$out/ring_sim.log"
