include = "signoff/acq_top.limits.toml"
design = "designs/acq_top.json"

[files]
synth = "build/acq_top/synth.v"
odb = "build/acq_top/final.odb"
gds = "build/acq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.shift.sdc"]

[[macro]]
name = "acq_channel"
lef = "build/acq_channel/views/acq_channel.lef"
gds = "build/acq_channel/final.gds"
lib = { slow = "build/acq_channel/views/acq_channel_slow.lib", typical = "build/acq_channel/views/acq_channel_typ.lib", fast = "build/acq_channel/views/acq_channel_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Scan ports carry no functional data, so in func mode they hold a 40%
# budget, and in shift every port keeps the functional budgets' size.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.404]
output_ns = [0.0, 3.404]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.0]

# The four-state reset check must see a control output without a reset value
[[fault]]
patch = "tests/faults/pready_unknown.patch"
command = "sh tests/x_after_reset.sh"
says = "X_AFTER_RESET FAIL"
