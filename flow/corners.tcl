# Timing corners: slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 25 C) for
# the tree, repair and route stages, and typical (TT) too for the hand-off
# views. The macros have one typical view, which serves every corner.
proc read_corner_views {{corners {slow fast}}} {
  global platform macros
  define_corners {*}$corners
  set process {slow SS typical TT fast FF}
  foreach corner $corners {
    set tag [dict get $process $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
          # FF has a second, later SIMPLE RVT file; the 2021 set matches the other corners.
          if {[string match *250407* $lib]} continue
          read_liberty -corner $corner $lib
        }
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# The kit's fractional-drive cells crowd the pins. Scan flops and clock gates
# come from the flow, never from repair.
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
}
