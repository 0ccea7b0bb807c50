set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

# The RVT FF SIMPLE library of the kit is a later release whose XOR, XNOR and
# HA arcs differ from the slow one's
suppress_message STA 1111

proc read_kit_lefs {extra_lefs} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C
proc read_kit_libs {slow_extra fast_extra {corners {slow fast}}} {
  global platform_dir
  define_corners {*}$corners
  foreach {corner kit_corner extra} [list slow SS $slow_extra fast FF $fast_extra] {
    if {$corner ni $corners} {
      continue
    }
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                     SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]
      }
    }
    foreach lib $extra {
      read_liberty -corner $corner $lib
    }
  }
}

proc macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}

# The SRAMs have one typical view, which serves both corners
proc macro_lib {name} {
  return $::platform_dir/lib/NLDM/$name.lib
}

# CELLS THAT THE KIT UPDATE WITHDRAWS
set withdrawn_patterns {*x1p* *xp* *x2p* *x5p* *x6p* *x9p* DFF*_SL DHL*_SL DLL*_SL ICG*_SL SDF*_SL}

proc is_withdrawn {master_name} {
  foreach pattern $::withdrawn_patterns {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# The resizer never picks a withdrawn cell, a scan flop or a clock gate.
# DFFHQx4 is barred because it has no scan twin.
set dont_use_patterns [concat $withdrawn_patterns {SDF* ICG* DFFHQx4*}]
