# Channel partition clock plan

# Root gate
# The root gate sits two rows inside the south edge above ch_clk, so the ungated net is a few microns long
# and no SRAM lies between the root, the reset pin and any flop
set root_gate_master sg13g2_slgcp_1
set root_gate_row 2

# Tree
# Liberty allows a fanout of 8 on every net, clock nets included, so leaves are clustered by 8 at most
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_insertion_limit 4.6
set clock_wire_layers {Metal3 Metal5}
