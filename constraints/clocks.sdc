# ============================================================================
# clocks.sdc
# Clocks, uncertainty and clock-domain crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $::clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period $::ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Propagation
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks have no phase relation. Every crossing ends on a synchronizer or
# on data held by a toggle handshake, so its delay is bounded by one core
# period and its hold check, which compares unrelated edges, is dropped.
set_max_delay 846 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between unrelated edges of clk and ring_clk has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Bounded by one core period, as in the other direction
set_max_delay 846 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated edges of ring_clk and clk has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
