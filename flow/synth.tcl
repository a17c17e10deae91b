# ------------------------------------------------------------------
# synth.tcl : hierarchical synthesis to scan flops
# ------------------------------------------------------------------

yosys -import

set design    $::env(DESIGN)
set out       $::env(LEVEL_DIR)
set cell_lib  $::env(CELL_LIB_SLOW)

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

read_liberty -lib $cell_lib
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty -lib $lib
}

set slang_args [list --keep-hierarchy -j $::env(SYNTH_THREADS) --top $design]
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

hierarchy -check -top $design

# ------------------------------------------------------------------
# Generic synthesis, every module kept
# ------------------------------------------------------------------

# The synth script written out, without FSM recoding and with -keepdc
# on every opt, so that no register is re-encoded or merged with an
# equal one. The layout's registers then pair one to one with the RTL's
# for the netlist comparison (run 14 lost 39 to a recoded state and to
# merged sign bits).
yosys proc
check
opt_expr
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
hierarchy -check
check
opt -purge -keepdc
yosys rename -wire

# ------------------------------------------------------------------
# Flops onto the kit's reset flop
# ------------------------------------------------------------------

# Only sg13g2_dfrbpq_1 is left to dfflibmap, so that every register
# has the footprint of its scan twin sg13g2_sdfrbpq_1.
set flop_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*}
set dont_use_args {}
foreach cell $flop_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -keepdc

# ------------------------------------------------------------------
# Logic mapping for delay at the slow corner
# ------------------------------------------------------------------

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

setundef -zero
abc -liberty $cell_lib -constr $constraints -D $::env(CLOCK_PERIOD_PS) \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
opt_clean -purge

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Every module that holds a flop, or a child that does, gets a scan_en
# port. Scan data is tied low until the chains are stitched after
# placement.
proc module_of {path} {
  return [lindex [split $path /] 0]
}

set flops [tee -q -s result.string select -list t:sg13g2_dfrbpq_1]
set scan_modules {}
foreach flop [split [string trim $flops] \n] {
  dict set scan_modules [module_of $flop] 1
}

set changed 1
while {$changed} {
  set changed 0
  foreach module [dict keys $scan_modules] {
    set users [tee -q -s result.string select -list "t:$module"]
    foreach user [split [string trim $users] \n] {
      if {$user ne "" && ![dict exists $scan_modules [module_of $user]]} {
        dict set scan_modules [module_of $user] 1
        set changed 1
      }
    }
  }
}

set new_ports {}
foreach module [dict keys $scan_modules] {
  if {[string trim [tee -q -s result.string select -list "$module/i:scan_en"]] eq ""} {
    add -input scan_en 1 $module
    lappend new_ports $module
  }
}

foreach module $new_ports {
  set users [tee -q -s result.string select -list "t:$module"]
  foreach user [split [string trim $users] \n] {
    if {$user eq ""} continue
    select -module [module_of $user]
    connect -port [lindex [split $user /] 1] scan_en scan_en
    select -clear
  }
}

# Flops take the name of the register they hold (meta_reg[0] for bit 0
# of meta), which scan and crossing reports key on.
chtype -map sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
foreach flop [split [string trim $flops] \n] {
  set cell [lindex [split $flop /] 1]
  select -module [module_of $flop]
  connect -port $cell SCE scan_en
  connect -port $cell SCD 1'b0
  if {[regexp {^([^$]+?)((\[[0-9]+\])*)\$_[A-Z0-9_]+$} $cell -> register index]} {
    yosys rename $cell "${register}_reg$index"
  }
  select -clear
}

# ------------------------------------------------------------------
# Ties, buffers and netlist
# ------------------------------------------------------------------

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

set stat_args [list -liberty $cell_lib]
foreach lib $::env(SRAM_LIBS_SLOW) {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
