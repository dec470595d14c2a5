# CLOCK TREE
# One tree from each clock port through the tile's clock multiplexers and gates.
# LVT buffers, with the root strong enough for the lane columns' flops.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
