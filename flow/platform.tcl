# ASAP7 views at the slow corner, read in place from the kit
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46}

proc read_views {} {
  global platform macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_timing_views
}

proc read_timing_views {} {
  global platform macros
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
      if {![string match *FAKE* $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

source $platform/liberty_suppressions.tcl

# A constraint that matches nothing is an error, not a warning.
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set log [utl::teeStringEnd]
  foreach line [split $log "\n"] {
    if {[regexp {STA-[0-9]+.*not found} $line]} {
      utl::error FLW 2 "$path: $line"
    }
  }
}

# Every supply pin is on its net, and each supply net is in one piece.
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        utl::warn FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 4 "$unconnected supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# The clock tree that an instance's CLK pin is on: a clock input port, or
# clk_cfg at the clock mux, traced back through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match *u_cfg_clock_mux.u_mux [$driver getName]]} {
      return clk_cfg
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
