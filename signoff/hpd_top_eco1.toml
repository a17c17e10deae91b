# ------------------------------------------------------------------
# hpd_top_eco1.toml : sign-off of ECO 1 on the released top
# ------------------------------------------------------------------

include = "signoff/hpd_top.limits.toml"
design  = "designs/hpd_top_eco1.json"

# Abstract and timing views of the hardened partition, the views one
# session per corner
[vars]
part_lef         = "build/hpd_part/hpd_part.lef"
part_lib_slow    = "build/hpd_part/hpd_part_slow.lib"
part_lib_typical = "build/hpd_part/hpd_part_typical.lib"
part_lib_fast    = "build/hpd_part/hpd_part_fast.lib"

# synth is the patched RTL synthesized again, which equiv compares
[files]
synth = "build/hpd_top_eco1/synth.v"
odb   = "build/hpd_top_eco1/final.odb"
gds   = "build/hpd_top_eco1/final.gds"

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

# ------------------------------------------------------------------
# Frozen layout and the ECO's size
# ------------------------------------------------------------------

# The released routed top is the start. Its ports, pins, outline, cell
# places and clock tree stay as they are, except for the cells named
# here: the old logic of the eight changed registers that the patch
# sweeps (the list of build/hpd_top_eco1/eco_patch.rpt, antenna diodes
# aside, which the check does not count), and the four
# new registers, which are new sinks of an existing clock net. The scan
# enable trunk only adds buffers.
[frozen]
start  = "build/hpd_top/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_sequencer/_2896_",
  "u_sequencer/_2895_",
  "u_sequencer/_2894_",
  "u_sequencer/_2901_",
  "u_sequencer/_2900_",
  "u_sequencer/place3981",
  "u_sequencer/place3982",
  "u_sequencer/driver_buffer5665",
  "u_sequencer/_1661_",
  "u_ahb_regs/_374_",
  "u_ahb_regs/_373_",
  "u_ahb_regs/_372_",
  "u_ahb_regs/_367_",
  "u_ahb_regs/_371_",
  "u_ahb_regs/_366_",
  "u_ahb_regs/_381_",
  "u_ahb_regs/_380_",
  "u_ahb_regs/_379_",
  "u_ahb_regs/_378_",
  "u_ahb_regs/_377_",
  "u_ahb_regs/_368_",
  "u_ahb_regs/_375_",
  "u_sequencer/wake_count_q_reg*"
]
reason = "the patch removes the old fan-in logic of the changed registers (hrdata_reg[1:0] of u_ahb_regs, state_q_reg[1:0] and seq_arm_reg[3:0] of u_sequencer) with its repair buffers, and adds the arm-wait counter wake_count_q_reg[3:0] on the sequencer's clk_core net"

# Goals from the size of the change before its first full sign-off run:
# the patch adds 58 logic cells, 4 registers, 53 taps on the released
# nets that it reads and a scan enable trunk of 15 buffers, and removes
# 22 logic cells and 4 antenna diodes, on 250 nets. The goals allow
# about 70 more cells for antenna diodes, repeaters and hold buffers, and
# about as many nets again for their nets and the neighbours that the
# detailed router moves.
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 30

[[goal]]
figure = "nets_rerouted"
max    = 450

# activity for power: the sustained-firing window of the workload run
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
