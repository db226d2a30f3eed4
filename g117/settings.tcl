# CLOCK
# The grade's clk_acq period. Synthesis, the SDC, the design file, the
# four-state bench and the view check all take it from here.
set acq_period_ns 8.55

# SYNTHESIS
set synth_clock_ps [expr {round($acq_period_ns * 1000)}]

# CLOCK TREE
# Release 1.0's tree was built of sg13g2_buf_16 throughout and drew a third of
# the block's power. Here only the root is that large. The trunk takes
# sg13g2_buf_8, and each leaf an sg13g2_buf_4 with at most 8 sinks.
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set wrapper_root_buffer sg13g2_buf_8

# SRAM CLOCK PINS
# Each SRAM's clock pins get a buffer of their own, hung higher in its
# wrapper's subtree than the capture registers, so that the registers at its
# outputs take their clock sram_capture_skew after the pins. The skew is held
# between the two bounds, inside the 150 ps of the SRAM clock rule.
set sram_clock_buffer sg13g2_buf_8
set sram_capture_skew 0.100
set sram_capture_skew_bounds {0.060 0.140}

# REPAIR AFTER THE TREE
set tree_setup_margin 0.4
