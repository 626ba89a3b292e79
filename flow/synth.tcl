# Synthesis of loess_h2s to ASAP7 at the slow corner
yosys -import

set result_dir $::env(RESULT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# Timing views
# ABC reads one Liberty file, so the combinational cells of the three Vt
# flavours come merged.
set merged_lib $::env(MERGED_LIB)
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
set stat_libs {}
foreach lib [concat $seq_lib $merged_lib $macro_libs] {
  lappend stat_libs -liberty $lib
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

# Kit cells and macros that the RTL instantiates stay black boxes
foreach lib [concat $seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $merged_lib $macro_libs] {
  read_liberty -lib $lib
}

# Elaboration
read_slang --keep-hierarchy --no-implicit-memories --top loess_h2s {*}$::env(RTL_FILES)
hierarchy -check -top loess_h2s
synth -top loess_h2s -run :fine
design -save coarse

# Cells by unit
# A quick mapping of the hierarchical netlist, kept only for the table. The
# final netlist below is mapped flat and for delay, so its total differs.
memory_map
opt -fast
techmap
opt -fast
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L
abc -D 888.889 -liberty $merged_lib {*}$dont_use
opt_clean
tee -q -o $result_dir/1_synth_units.json stat -json -top loess_h2s {*}$stat_libs
design -load coarse

# Flat mapping
flatten
hierarchy -top loess_h2s
synth -top loess_h2s -run fine: -noabc -extra-map $platform/../common/lcu_kogge_stone.v
opt_clean -purge

# Registers take the names of the signals they drive, so that paths and scan
# chains read in RTL terms.
yosys rename -wire {t:$_*DFF*}

# Flops map to DFFHQNx1, whose scan twin SDFHx1 replaces it later. DFFHQx4
# has no scan twin.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L
opt -undriven

# Logic for delay at the clk_core period
set constraint_file $result_dir/1_synth.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
setundef -zero
abc -D 888.889 -constr $constraint_file -liberty $merged_lib {*}$dont_use
opt_clean -purge

# Ties, buffers for port-to-port nets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# Netlist and reports
tee -q -o $result_dir/1_synth_stat.txt stat {*}$stat_libs
tee -q -o $result_dir/1_synth_stat.json stat -json {*}$stat_libs
write_verilog -noexpr -noattr -nohex -nodec $result_dir/1_synth.v
