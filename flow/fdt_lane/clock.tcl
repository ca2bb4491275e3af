# MEMORY CLOCK PINS OFF
set memory_clocks [detach_memory_clocks clk]

# REGISTER TREE
set_wire_rc -clock -layer $clock_rc_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels

# MEMORY CLOCK PINS ON THE REGISTER TREE
attach_memory_clocks $memory_clocks $memory_clock_buffer $memory_clock_gate [expr {$pin_side_halo + 1.0}]
