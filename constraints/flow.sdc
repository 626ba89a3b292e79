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
