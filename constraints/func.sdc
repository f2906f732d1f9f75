# ============================================================================
# func.sdc
# Functional mode constraints of cuitzeo_mnc
# ============================================================================

set ::sdc_mode           func
set ::clk_period         846
set ::ring_clk_period    10000
set ::ring_input_delay   5000
set ::ring_output_delay  5000

set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.sdc

# Scan shift and test mode are both held off in normal operation
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in circuit only with test mode off
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/derates.sdc
source $constraints_dir/ports.sdc
