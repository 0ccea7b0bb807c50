# ESTIMATES FOR CHANGED NETS
# On a routed database with its SPEF read, the resizer times every net that it
# changes on wire-load models (EST-0027) unless it has a source of estimates.
# With global routing as the source, each changed net is routed globally and
# estimated from that route, and with placement from its Steiner tree, while
# the other nets keep their extracted parasitics. The resizer legalizes each
# new buffer, which stops the session with a floating point exception until
# the placer has run once, so the placer first runs with every cell locked.
# Fill must be removed before.
proc estimate_changed_nets {{source global_routing}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  est::set_parasitics_src $source
}
