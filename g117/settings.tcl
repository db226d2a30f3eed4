# CLOCK
# The grade's clk_acq period. Synthesis, the SDC, the design file, the
# four-state bench and the view check all take it from here.
set acq_period_ns 8.55

# SYNTHESIS
set synth_clock_ps [expr {round($acq_period_ns * 1000)}]

# REPAIR AFTER THE TREE
set tree_setup_margin 0.4
