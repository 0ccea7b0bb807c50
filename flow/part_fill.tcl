source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl

read_db $::env(STAGE_DIR)/5_2_route.odb

# FILL
# Filler cells only, because decap cells placed after routing can come too
# close to the wires on M1. Every Vt needs its own, or the gaps beside its
# cells stay open (DPL-0050).
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

write_db $::env(STAGE_DIR)/5_3_fill.odb
