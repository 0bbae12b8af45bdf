# Acquisition top repair and ECO settings

# Setup repair
set setup_margin 0.0
set repair_tns_percent 100
set max_buffer_percent 10

# Hold repair
# The partitions' input hold times come from their views, and extraction read the sample-pin paths up to
# 0.13 ns shorter than the global routes did, so the top repairs hold to 0.2 ns
set hold_margin 0.2
set hold_buffers {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}

# Tie cells
set tie_separation 2.0
