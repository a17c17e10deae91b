# ------------------------------------------------------------------
# netlist.tcl : load the synthesized netlist into the database
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
  read_liberty $lib
}

read_verilog $::env(LEVEL_DIR)/synth.v
link_design $::env(DESIGN)

# The delay script of ABC buffers every fanout on its own estimate;
# placement and repair_design buffer again on real wires.
remove_buffers

source flow/timing.tcl

write_db $::env(LEVEL_DIR)/synth.odb
