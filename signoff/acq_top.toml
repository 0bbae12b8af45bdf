include = "signoff/acq_top.limits.toml"
design = "designs/acq_top.json"

[files]
synth = "build/acq_top/synth.v"
odb = "build/acq_top/final.odb"
gds = "build/acq_top/final.gds"

# The top has over 10,000 cells, so its DRC runs the kit's main rules as a release does: the extra rule sets
# take over an hour on its 9.5 mm2 core. Four of the six extra sets found nothing on the first top layout
# (run r06); the partitions run them all.
[decks]
extra_rules = false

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

# Outline of the top with the north band cut to about half its height
[[goal]]
figure = "die_area_um2"
max = 8700000

# Every top path keeps 0.5 ns of setup at the slow corner (the APB loop's own target of 1.0 ns is held by
# scripts/apb_loop.tcl, and the top paths through a partition by scripts/flat_timing.tcl)
[[goal]]
figure = "setup_slack_ns"
min = 0.5

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_ch*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, which rewires the partitions' scan inputs to the end of each channel's top segment, and functional mode holds scan_en and test_mode low"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[3]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, and no register has a writable bit above bit 20"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["adc_stop_req", "trig_in_req", "trig_out_ack"]
reason = "asynchronous handshake pins from the ADCs and the trigger partners"

[[crossing]]
scheme = "synchroniser"
stages = 3
from = ["g_channel[*].u_fifo.read_binary", "g_channel[*].u_fifo.read_gray", "g_channel[*].u_fifo.u_write_pointer_sync.d"]
reason = "Gray pointers of the tile FIFOs, each through three flops"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_bridge.acknowledge", "g_channel[*].u_bridge.closed", "g_channel[*].u_bridge.request", "g_channel[*].u_bridge.stop_req", "g_channel[*].u_control.run", "g_channel[*].u_control.stopped", "g_channel[*].u_reset.released", "u_ch*.stat_half", "u_disp_reset.released", "u_trigger.g_link[*].link_acknowledge", "u_trigger.g_link[*].link_start_request", "u_trigger.g_link[*].u_request_sync.d", "u_trigger.start_seen"]
reason = "handshake, reset and status levels, each from one flop into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["armed*"]
reason = "the armed state, registered on each channel clock at the partition's pin and synchronized into apb_clk for STATUS"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n", "disp_rst_n"]
reason = "system and stream resets, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_bridge.operation", "g_channel[*].u_bridge.result"]
reason = "bridge operation and status snapshot, held over the 4-phase handshake and used only after the synchronized request or acknowledge"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_fifo.words"]
reason = "tile FIFO words, written before the Gray write pointer that makes them visible to the stream side"

[[crossing]]
scheme = "other"
from = ["g_channel[*].u_regs.cfg_*", "g_channel[*].u_regs.mask_addr", "g_channel[*].u_regs.mask_data"]
reason = "configuration and mask words held over the bridge handshake, captured inside the partition on cfg_load or mask_write, which the bridge raises only after its synchronized request. The partition also captures cfg_* in the first cycle after each release of its reset, which no handshake qualifies, so a commit launched as the bridge reopens can be captured torn there. That commit's own cfg_load then captures the settled values and restarts the acquisition inside the 512-cycle bank clear, so no torn value reaches a port"

# The stall cases must see a reset's cut beat lost behind a stalled stream
[[fault]]
patch = "tests/faults/cut_not_kept.patch"
command = "sh tests/stall_reset.sh"
says = "STALL_RESET FAIL"

# The clock-stop check must see a root gate that stays open while its channel is stopped
[[fault]]
patch = "tests/faults/clk_en_held.patch"
command = "sh tests/clock_stop.sh rtl"
says = "CLOCK_STOP FAIL rtl"

# The reset-release check must see a controller that leaves reset on the third edge
[[fault]]
patch = "tests/faults/control_reset_late.patch"
command = "sh tests/reset_release.sh rtl"
says = "RESET_RELEASE FAIL rtl"

# The flat timing must see the partition's parasitics in every placement
[[fault]]
name = "heavy_partition_parasitics"
build = "tclsh tests/faults/heavy_partition_parasitics.tcl"
command = "MODE=func CORNER=slow sta -no_init -exit scripts/flat_timing.tcl"
says = "FAIL  setup func slow"
needs = ["build/acq_channel/final.v", "build/acq_channel/final_slow.spef", "build/acq_top/final.v", "build/acq_top/final_slow.spef"]

# The clock report must see one channel's insertion apart from the others
[[fault]]
name = "delay_channel_clock"
build = "tclsh tests/faults/delay_channel_clock.tcl"
command = "sta -no_init -exit scripts/clock_report.tcl"
says = "FAIL  channel mean insertions"
needs = ["build/acq_channel/final.v", "build/acq_channel/final_slow.spef", "build/acq_top/final.v", "build/acq_top/final_slow.spef"]

# The top floorplan check must see a channel wider than 30 um
[[fault]]
name = "widen_channel"
build = "openroad -no_init -no_splash -exit tests/faults/widen_channel.tcl"
command = "ODB=build/acq_top/final.odb SETUP=flow/acq_top/setup.tcl openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl"
says = "FAIL  channel between u_ch1 and u_ch2"
needs = ["build/acq_top/final.odb"]
