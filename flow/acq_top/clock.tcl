# Acquisition top clock plan

# Channel roots
# Each ch_clk pin gets one root buffer in the south strip, which drives the partition's pin directly and the
# north band through a trunk in the channel west of the partition, so all four channel trees are built alike
set channel_root_buffer sg13g2_buf_16
set channel_trunk_layer TopMetal1
set channel_match_limit 0.3

# Tree
# Liberty allows a fanout of 8 on every net, clock nets included, so leaves are clustered by 8 at most
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 150
set clock_insertion_limit 4.6
set display_insertion_limit 2.7
