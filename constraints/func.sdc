# Sign-off constraints, functional mode
set constraint_dir [file dirname [info script]]

source [file join $constraint_dir clocks.sdc]

# Functional mode
# The scan controls are held at 0: clk_cfg comes from the divider and every
# scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraint_dir environment.sdc]
source [file join $constraint_dir ports_func.sdc]
source [file join $constraint_dir crossings.sdc]
