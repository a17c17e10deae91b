# ------------------------------------------------------------------
# parasitics.tcl : extraction and corner parasitics
# ------------------------------------------------------------------

# The extraction rules are nominal. The slow corner takes 1.12 times
# their capacitance and the fast corner 0.88 times, as sign-off does,
# through a copy of the file with its capacitance unit scaled.
proc read_corner_parasitics {file} {
  set scales {slow 1.12 typical 1 fast 0.88}
  foreach corner $::env(CORNERS) {
    set scaled [file rootname $file]_${corner}_[pid].spef
    exec sed -e "1,40s/^\\*C_UNIT .*/*C_UNIT [dict get $scales $corner] PF/" $file > $scaled
    if {[llength $::env(CORNERS)] == 1} {
      read_spef $scaled
    } else {
      read_spef -corner $corner $scaled
    }
    file delete $scaled
  }
}

# Extraction runs in a session of its own on a written database, because
# in the routing session it drops the router's patches (run 24 lost its
# Metal2 to Metal4 minimum-area patches that way).
proc extract_database {database spef} {
  exec env EXTRACT_IN=$database EXTRACT_OUT=$spef \
    openroad -no_init -exit -threads [ord::thread_count] flow/extract.tcl \
    > [file rootname $spef]_extract.log 2>@1
  read_corner_parasitics $spef
}
