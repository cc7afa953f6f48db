# SPEF of the routed block at one extraction corner (EXTRACTION_CORNER)

# The kit's extraction rules and the model in them for this corner
set platform $::env(PLATFORM_DIR)
set rules $platform/rcx_patterns.rules
set model $::env(EXTRACTION_MODEL)
set found [open $rules]
set models [regexp -all -inline -line {^DensityModel\s+(\d+)\s*$} [read $found]]
close $found
set indices {}
foreach {line index} $models {
  lappend indices $index
}
if {$model ni $indices} {
  error "extraction model $model is not in $rules (models: $indices)"
}

# Layout as the open tools read it
set timing_corners {slow}
source $::env(FLOW_DIR)/libraries.tcl
read_cell_lefs
read_def $::env(LAYOUT_DEF)

# Cut resistances, and what the SPEF was made from
set cuts [set_cut_resistances]
set record [open $::env(SPEF_RECORD) w]
puts $record "corner $::env(EXTRACTION_CORNER)"
puts $record "rules $rules"
puts $record "rules_sha256 [lindex [exec sha256sum $rules] 0]"
puts $record "model $model of [llength $indices]"
foreach {layer ohms} $cuts {
  puts $record "via_ohms $layer [format %.2f $ohms]"
}
close $record

# Extraction
define_process_corner -ext_model_index $model $::env(EXTRACTION_CORNER)
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
puts "extract_spef: $::env(SPEF), model $model of $rules"
