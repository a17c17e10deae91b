# ------------------------------------------------------------------
# eco_diff.tcl : registers whose next state an ECO changes
# ------------------------------------------------------------------

yosys -import

set out      $::env(ECO_DIR)
set cell_lib $::env(CELL_LIB_SLOW)

# ------------------------------------------------------------------
# Released and patched netlists, flat
# ------------------------------------------------------------------

# The cells are read with their functions so that the proof sees
# logic. Macros, partitions and clock gates are cut out, and their
# outputs become inputs of the same name in both designs. Synthesis
# numbers its own nets and cells afresh in every module it maps again,
# so those names are hidden, and only registers, ports and named RTL
# signals are matched.
proc load_flat {netlist name} {
  read_liberty -ignore_miss_func $::cell_lib
  read_verilog $netlist
  hierarchy -top hpd_top
  yosys rename -hide c:_*_ w:_*_
  flatten
  delete t:hpd_part t:RM_IHPSG13* t:sg13g2_slgcp_1 t:sg13g2_lgcp_1
  setundef -undriven -expose
  yosys rename hpd_top $name
  design -stash $name
}

load_flat $::env(START_NETLIST) gold
load_flat $::env(ECO_NETLIST) gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync

# ------------------------------------------------------------------
# Next-state comparison
# ------------------------------------------------------------------

# Induction assumes every matched signal equal in one cycle and proves
# it in the next, so a register is left unproven only where its own
# next-state logic differs, not where it merely reads a changed one.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -undef
tee -o $out/equiv_status.rpt equiv_status

set changed {}
set handle [open $out/equiv_status.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {Unproven \$equiv \S+ \\(\S+)\.D_gold } $line -> register]} {
    lappend changed $register
  }
}
close $handle

set handle [open $out/changed_registers.txt w]
foreach register [lsort -unique $changed] {
  puts $handle $register
}
close $handle
puts "eco_diff: [llength [lsort -unique $changed]] registers with changed next state"

# ------------------------------------------------------------------
# Both netlists, flat, for the patch step
# ------------------------------------------------------------------

foreach {netlist name} [list $::env(START_NETLIST) start_flat $::env(ECO_NETLIST) eco_flat] {
  design -reset
  read_liberty -lib $cell_lib
  foreach lib $::env(SRAM_LIBS_SLOW) {
    read_liberty -lib $lib
  }
  read_verilog $netlist
  hierarchy -top hpd_top
  flatten
  write_json $out/$name.json
}
