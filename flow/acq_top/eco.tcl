# Acquisition top repair and ECO settings

# Setup repair
set setup_margin 0.0
# Placement repairs setup with 2 ns in hand, for the APB loop's target of 1.5 ns on ideal clocks, and
# without the two smallest buffers, which the repair had put on 650 um nets of the loop (run r33)
set place_setup_margin 2.0
set place_barred_cells {sg13g2_buf_1 sg13g2_buf_2}
# The routing stage repairs setup to 1.2 ns, for the APB loop's target of 1.0 ns there. With the block's
# layer values set in pairs, the global routes read the loop 0.15 to 0.4 ns under its extraction (run r35).
set grt_setup_margin 1.2
set repair_tns_percent 100
set max_buffer_percent 10

# Slew and capacitance margin at global route
# Extraction read the top's long nets up to 1.6 times heavier than their global routes (place5498/X at
# 372.6 fF against 300 fF, run r06), so repair at global route keeps half the limit in hand, and the patch
# stage repairs what extraction still finds over a limit
set design_margin 50

# Hold repair
set hold_margin 0.03
set hold_buffers {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}

# Tie cells
set tie_separation 2.0
