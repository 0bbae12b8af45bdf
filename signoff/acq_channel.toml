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
