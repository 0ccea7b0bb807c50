#!/bin/sh
set -e
out=${1:-build/ready_wrap}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rbf_ready_wrap_tb \
  --Mdir "$out" -o ready_wrap tb/rbf_ready_wrap_tb.sv rtl/rbf_ready_count.v rtl/rbf_line_control.v \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
"$out/ready_wrap" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
test "${status:-0}" -eq 0
grep -q '^ready count wrap: [0-9]* passed, 0 failed$' "$out/run.log"
