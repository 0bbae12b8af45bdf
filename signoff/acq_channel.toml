include = "signoff/acq_channel.limits.toml"
design = "designs/acq_channel.json"

[files]
synth = "build/acq_channel/synth.v"
odb = "build/acq_channel/final.odb"
gds = "build/acq_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Partition port budgets, split with the top band: the sample pins take the
# top's 3.8 ns plus 0.4 ns for the south strip's input buffer, and the north
# pins take 40% of the period on each side.
[[timing.port]]
name = "smp*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.404]
output_ns = [0.0, 3.404]
driver = "sg13g2_buf_4"
load_ff = 20

# The floorplan and scan target check must see a bank turned off its orientation
[[fault]]
name = "rotated_bank"
build = "openroad -no_init -no_splash -exit tests/faults/rotate_bank.tcl"
command = "ODB=build/acq_channel/place.odb SETUP=flow/acq_channel/setup.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "orientation R90 is R0 or MX"
needs = ["build/acq_channel/place.odb"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, and functional mode holds scan_en and test_mode low"

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["cfg_*", "mask_addr", "mask_data"]
reason = "configuration and mask words from the apb domain, held over the top's bridge handshake and captured on cfg_load or mask_write, which the bridge raises only after its synchronized request"

# The scan shift must see a flop that leaves its chain
[[fault]]
name = "scan_enable_cut"
build = "tclsh tests/faults/scan_enable_cut.tcl"
command = "LEVELS=acq_channel sh tests/scan_shift.sh"
says = "FAIL  chain"
needs = ["build/acq_channel/final.v"]

# The counter test must see a drop counter that wraps past its top
[[fault]]
patch = "tests/faults/split_counter_no_saturation.patch"
command = "sh tests/split_counter.sh"
says = "SPLIT_COUNTER FAIL"
