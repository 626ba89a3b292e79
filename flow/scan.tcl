# Scan flops: DFFHQNx1 becomes SDFHx1 in place. Chains are stitched after
# global placement, by location.
source [file join [file dirname [info script]] platform.tcl]
set result_dir $::env(RESULT_DIR)
set_thread_count 8

read_db $result_dir/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The clk_cfg divider stays out of the chains. It is clocked from an early
# tap of the clk_core tree, so a chain hop from it would need a long hold
# delay, and in shift mode the clock mux does not use it.
proc drives_clock_mux {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match *u_cfg_clock_mux.u_mux [$load getName]]} {
          return 1
        }
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Swap
# The reset synchronizers' flops have an asynchronous clear and map to
# DFFASRHQNx1, which has no scan twin; they are left as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} continue
  if {[drives_clock_mux $inst]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "Scan flops: $swapped swapped to SDFHx1, [llength $kept] kept out: $kept"

write_db $result_dir/3_scan.odb
