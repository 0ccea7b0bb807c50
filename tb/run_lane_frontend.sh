#!/bin/sh
set -e
out=${1:-build/lane_frontend}
rtl=${2:-rtl}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rbf_lane_frontend_tb \
  --Mdir "$out" -o lane_frontend tb/rbf_lane_frontend_tb.sv "$rtl/rbf_lane_frontend.v" \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
"$out/lane_frontend" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
test "${status:-0}" -eq 0
grep -q '^lane front end: [0-9]* passed, 0 failed$' "$out/run.log"
