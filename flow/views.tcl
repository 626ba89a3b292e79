# Hand-off views of the final block. VIEW=abstract writes the LEF and the
# netlist; VIEW=slow, typical or fast writes that corner's Liberty timing model and
# parasitics, with only that corner loaded, so that neither view takes the
# other's clock-to-output.
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
set result_dir $::env(RESULT_DIR)
set views $result_dir/views
set view $::env(VIEW)
set_thread_count 8
file mkdir $views

read_db $result_dir/final.odb
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/loess_h2s.lef
  # The netlist leaves out the physical-only cells (taps, fill and decap),
  # which have no function. They go from this session only.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  write_verilog $views/loess_h2s.v
} else {
  read_corner_views [list $view]
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  # The model's arcs start at the ports: with the SDC's driving cell, every
  # arc would carry that cell's delay, and a parent block would count it
  # again in front of its own driver.
  set_drive 0 [all_inputs]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/loess_h2s_$view.spef
  read_spef $views/loess_h2s_$view.spef
  write_timing_model -scene $view -library_name loess_h2s_$view -cell_name loess_h2s $views/loess_h2s_$view.lib
}
