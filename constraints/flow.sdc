# Constraints for synthesis, placement, tree and repair
set constraint_dir [file dirname [info script]]

source [file join $constraint_dir clocks.sdc]

# scan_mode is held at 0, so that clk_core does not pass the clock mux into
# the clk_cfg tree. scan_en stays free: OpenSTA passes no clock edge through
# an ICG whose test enable is held at 1, and a held scan_en would hide the
# shift paths of every gated register from hold repair.
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraint_dir environment.sdc]
source [file join $constraint_dir ports_func.sdc]
source [file join $constraint_dir crossings.sdc]

# scan_en
# Sign-off holds scan_en constant in both modes, so its own paths are never
# timed there. The flow bounds its fanout tree by the shift budget and leaves
# out the hold relation, which would otherwise tie it to every clock.
set_max_delay 2000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Scan inputs against the shift mode's reference
# In shift, every scan input counts from the mean arrival of the test clock
# over all five trees, which at SS lies about 35 ps ahead of clk_core's own
# mean (run f1: scan_in[7] to its first flop held by -6.6 ps in func and
# -41.6 ps in shift). The flow's hold repair reads the scan inputs 50 ps
# earlier than func does, so that one repair serves both modes. It is a
# margin of the flow, not an exception: sign-off reads the func and shift
# constraints as they are.
foreach {clock first last period} $scan_chain_clocks {
  set chain_clock [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$chain_clock -min -50 [get_ports "scan_in\[$chain\]"]
  }
}

# Fanout
# Neither the kit's Liberty nor the sign-off constraints limit fanout. On run
# f5's extracted wires, two enables of 104 and 117 loads, each driven by one
# buffer within about 15 by 10 um, reached 370 ps of slew at their far loads,
# where the placement estimate gave 161 and 176 ps and the global-route
# estimate 238 and 253 ps. The flow's repair splits every net of more than
# 40 loads.
set_max_fanout 40 [current_design]
