# ============================================================================
# shift.sdc
# Scan shift mode constraints of cuitzeo_mnc
# ============================================================================

# Both clocks run at the 200 MHz shift rate. The ring ports get half the
# shift period, because their functional 5 ns budget leaves no time at 5 ns.
set ::sdc_mode           shift
set ::clk_period         5000
set ::ring_clk_period    5000
set ::ring_input_delay   2500
set ::ring_output_delay  2500

set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.sdc

# Scan shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the resets to the scan controller, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

source $constraints_dir/derates.sdc
source $constraints_dir/ports.sdc
