# Liberty view of the routed block in one mode at one corner, from its hand-off SDC

source [file dirname [info script]]/extracted_timing.tcl

# The driving cells of the SDC would count into every arc of the view, so the
# view is written from a copy without them
set found [open $::env(CHECKED_SDC)]
set lines [split [read $found] \n]
close $found
set plain_sdc [file rootname $::env(TIMING_VIEW)].no_drivers.sdc
set copy [open $plain_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy
read_mode_constraints $plain_sdc

write_timing_model -scene $::env(VIEW_CORNER) -library_name $::env(VIEW_LIBRARY) -cell_name dalby_svd \
  $::env(TIMING_VIEW)
puts "timing_view: $::env(TIMING_VIEW) from [file tail $::env(CHECKED_SDC)]"
