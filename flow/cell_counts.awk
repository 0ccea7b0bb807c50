# Counts from a Yosys stat report: total, flops, clock gates, macros and cells by Vt
$3 ~ /_ASAP7_75t_/ {
  cells += $1
  vt = $3
  sub(/.*_ASAP7_75t_/, "", vt)
  by_vt[vt] += $1
  if ($3 ~ /^(DFF|SDF|ASYNC_DFF)/) flops += $1
  if ($3 ~ /^ICG/) gates += $1
}
$3 ~ /^fakeram/ {
  macros += $1
}
END {
  printf "cells %d\nflops %d\nclock_gates %d\nmacros %d\n", cells, flops, gates, macros
  printf "lvt %d\nrvt %d\nslvt %d\n", by_vt["L"], by_vt["R"], by_vt["SL"]
  printf "slvt_pct %.1f\n", cells ? 100.0 * by_vt["SL"] / cells : 0
}
