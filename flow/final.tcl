# Fill, the end checks, and the layout for sign-off
set timing_corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/final.tcl
source $::env(FLOW_DIR)/../scripts/check_sram_clock.tcl

read_db $::env(FLOW_BUILD)/eco.odb
source $platform/setRC.tcl

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Router's checker on the filled layout
set reports $::env(FLOW_BUILD)
drt::check_drc -output_file $reports/final.drc.rpt
set found [open $reports/final.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $found]]
close $found
if {$markers > 0} {
  error "final: $markers markers of the router's checker ($reports/final.drc.rpt)"
}

# scan_en tree: its buffers and the most pins that one of its nets drives
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set scan_buffers 0
set scan_fanout 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    incr loads
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr scan_buffers
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set scan_fanout [expr {max($scan_fanout, $loads)}]
}

# Supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final.$net.errors.txt
}

save_stage final

# Constraints over the extracted wires, from the DEF just written. This is
# the SPEF that our own checks read.
read_clocked_constraints {extract_stage final}
check_constraints $reports/final.check_setup.txt
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded > $reports/final.setup.txt
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded > $reports/final.hold.txt
report_clock_skew > $reports/final.skew.txt
# The SRAM clock window is held where sign-off's timer reads the layout
# (check-sram-clock in the Makefile), so here the leads are only reported.
set outside [check_sram_clock $reports/final.sram_clock.txt]
write_summary final [dict create router_markers $markers scan_en_buffers $scan_buffers scan_en_fanout $scan_fanout \
                     sram_leads_outside [llength $outside]]
