# Acquisition top repair and ECO settings

# Setup repair
set setup_margin 0.0
set repair_tns_percent 100
set max_buffer_percent 10

# Hold repair
set hold_margin 0.03
set hold_buffers {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}

# Tie cells
set tie_separation 2.0
