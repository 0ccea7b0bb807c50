#!/bin/sh
set -e
out=${1:-build/reset_phase}
rtl=${2:-rtl}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rbf_reset_phase_tb \
  --Mdir "$out" -o reset_phase tb/rbf_reset_phase_tb.sv "$rtl/rbf_reset_sync.v" "$rtl/rbf_sync_bit.v" \
  "$rtl/rbf_ring_interface.v" "$rtl/rbf_ring_handshake.v" \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
"$out/reset_phase" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
test "${status:-0}" -eq 0
grep -q '^reset phase: [0-9]* passed, 0 failed$' "$out/run.log"
