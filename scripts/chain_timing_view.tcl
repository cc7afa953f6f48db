# Liberty timing view of the routed block at one corner (VIEW_CORNER), for the chain budget

# The driving cells of the SDC would count into every arc of the view, so the
# view is written from a copy without them. One corner a session, because with
# both loaded the fast view takes the slow clock-to-output.
set timing_corners [list $::env(VIEW_CORNER)]
set constraints [open $::env(SDC)]
set lines [split [read $constraints] \n]
close $constraints
set plain_sdc [file rootname $::env(TIMING_VIEW)].sdc
set copy [open $plain_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy
set ::env(SDC) $plain_sdc
source [file dirname [info script]]/routed_timing.tcl

write_timing_model -scene $::env(VIEW_CORNER) -library_name dalby_svd_$::env(VIEW_CORNER) -cell_name dalby_svd \
  $::env(TIMING_VIEW)
puts "chain_timing_view: $::env(TIMING_VIEW), wires $wires"
