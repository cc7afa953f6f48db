# Planned spare group centres, in um: the lattice over the band, then the
# groups at the control units' register centroids (by their name prefixes)

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

proc spare_lattice {west east south north} {
  global spare_lattice_origin spare_lattice_step spare_lattice_inset
  set centres {}
  lassign $spare_lattice_origin origin_x origin_y
  for {set a -5} {$a < 15} {incr a} {
    for {set b -5} {$b < 15} {incr b} {
      if {($a + $b) % 2} continue
      set x [expr {$west + $origin_x + $spare_lattice_step * $a}]
      set y [expr {$south + $origin_y + $spare_lattice_step * $b}]
      set outside [expr {max($west - $x, 0, $x - $east) + max($south - $y, 0, $y - $north)}]
      if {$outside >= $spare_lattice_step} continue
      set point [list [format %.3f [clamp $x [expr {$west + $spare_lattice_inset}] [expr {$east - $spare_lattice_inset}]]] \
                      [format %.3f [clamp $y [expr {$south + $spare_lattice_inset}] [expr {$north - $spare_lattice_inset}]]]]
      if {$point ni $centres} {
        lappend centres $point
      }
    }
  }
  lsort -real -index 0 [lsort -real -index 1 $centres]
}

# Mean centre of the registers (cells with a scan input) under a prefix
proc register_centroid {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match "${prefix}.*" [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr registers
  }
  if {$registers == 0} {
    error "no registers under $prefix"
  }
  list [expr {$sum_x / $registers}] [expr {$sum_y / $registers}] $registers
}
