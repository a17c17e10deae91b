# ------------------------------------------------------------------
# hpd_part.toml : partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/hpd_part.limits.toml"
design  = "designs/hpd_part.json"

[files]
synth = "build/hpd_part/synth.v"
odb   = "build/hpd_part/final.odb"
gds   = "build/hpd_part/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hpd_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hpd_part_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets, from the top's floorplan
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name      = "wave_out*"
modes     = ["func"]
output_ns = [-0.2, 3.6]

[[timing.port]]
name     = "mon_data*"
modes    = ["func"]
input_ns = [0.5, 8.5]
against  = "pin"

[[timing.port]]
name     = "fire*"
modes    = ["func"]
input_ns = [0.1, 2.0]

[[timing.port]]
name     = "seq_*"
modes    = ["func"]
input_ns = [0.1, 2.0]

[[timing.port]]
name     = "tpl_*"
modes    = ["func"]
input_ns = [0.1, 2.0]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.1, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The template SRAM lies in the top, which the partition's bench wraps
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mon_n"]
modes  = ["func"]
reason = "each reset is released through a two-flop reset synchronizer in both clock domains, the partner domain's copy clearing the far end of the capture handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_part_ctrl.start_toggle*", "u_part_ctrl.abort_toggle*",
          "u_capture_unit.done_toggle*", "u_capture_unit.ack_toggle*"]
reason = "capture start and abort toggles into clk_mon, done and abort acknowledge toggles into clk_core"

# The capture SRAM (u_capture.u_macro) is written on port A by clk_mon and
# read on port B by clk_core. The crossing lies inside the macro, where no
# entry can match it: port B reads only after the done toggle, and port A
# writes only after a start toggle, which the core side sends once the
# previous capture is released. The bench covers it.

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "synthesis maps every flop to its scan twin with the scan input tied low, and the flow stitches the chains by location after placement"

# activity for power: the sustained-firing window of the workload run
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
