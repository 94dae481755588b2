# Clock tree settings of fhb

# Tree cells and clustering
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 60

# Clock pin slew. Sign-off holds clock pins to 150 ps at the typical
# corner. The tree builder leaves some registers on long trunk or leaf nets,
# so after the tree every net whose register pins pass this slow-corner
# slew gets its registers regrouped under new buffers, one per square of
# the given size. With 0.25 ns here, the routed tree of route_grown_drt3
# reached 194 ps at the typical corner on 953 of 6,481 clock pins
# (runs/signoff.rst); 0.18 ns leaves room for the routed wires.
set clock_max_slew 0.18
set clock_split_buffer sky130_fd_sc_hd__clkbuf_8
set clock_split_square 80.0

# Balancing at the slow corner. A buffer on one tree cell's clock input
# adds less delay than one that drives a leaf net, so the check runs in up
# to six rounds; in four, trial cb1 left 292 of 6,584 registers early
# (runs/cts_balance.rst).
set clock_balance_clock clk
set clock_leaf_spread 0.35
set clock_balance_rounds 6
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_8

# Macro clocks. The macro drives its read data after the falling edge and
# drops it soon after the next rising edge at clk0, so a read-data register
# clocked after its macro can lose the word. We take clk0 out of the tree
# builder's sinks and feed it after the tree from the leaf net of the
# latest of the bank's read-data registers, through a buffer beside that
# register and another beside the pin.
set clock_sram_pin clk0
set clock_read_data_registers read_data*
set clock_macro_buffer sky130_fd_sc_hd__clkbuf_16

# Repair after the tree
set setup_margin 0.05
set hold_margin 0.05
