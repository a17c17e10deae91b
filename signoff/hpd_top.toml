# ------------------------------------------------------------------
# hpd_top.toml : top sign-off configuration
# ------------------------------------------------------------------

include = "signoff/hpd_top.limits.toml"
design  = "designs/hpd_top.json"

# Abstract and timing views of the hardened partition, the views one
# session per corner
[vars]
part_lef         = "build/hpd_part/hpd_part.lef"
part_lib_slow    = "build/hpd_part/hpd_part_slow.lib"
part_lib_typical = "build/hpd_part/hpd_part_typical.lib"
part_lib_fast    = "build/hpd_part/hpd_part_fast.lib"

[files]
synth = "build/hpd_top/synth.v"
odb   = "build/hpd_top/final.odb"
gds   = "build/hpd_top/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hpd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hpd_top_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [2.0, 13.75]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ------------------------------------------------------------------
# Memories and the hardened partition
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "hpd_part"
lef  = "$part_lef"
gds  = "build/hpd_part/final.gds"
lib  = { slow = "$part_lib_slow", typical = "$part_lib_typical", fast = "$part_lib_fast" }

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_mon*_n"]
to     = ["u_part*.rst_core_n", "u_part*.rst_mon_n"]
modes  = ["func"]
reason = "each partition releases both resets through its own two-flop reset synchronizers in clk_core and clk_mon, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "the core reset is released through a two-flop reset synchronizer in clk_core and another in hclk for the host bridge"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_host_bridge.u_host_reset_sync.*"]
modes  = ["func"]
reason = "hresetn is released synchronously to hclk and clears the AHB side directly; it reaches clk_core only through the bridge's partner reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_bridge.request_toggle_q*", "u_host_bridge.ack_toggle_q*"]
reason = "host bridge request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_host_bridge.*address*", "u_host_bridge.*write*", "u_host_bridge.*data*", "u_host_bridge.*error*"]
reason = "address, write flag and write data are held in hclk from the request toggle until the acknowledge returns, and read data and error in clk_core from the acknowledge until the next request; each side takes them only on its synchronized toggle"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave decodes a transfer from htrans[1] alone: NONSEQ and SEQ are served alike, and BUSY, like IDLE, starts none"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "synthesis maps every flop to its scan twin with the scan input tied low, and the flow stitches the top's two chains after placement"

# activity for power: the sustained-firing window of the workload run
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
