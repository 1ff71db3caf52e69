# Macro legality: inside the core, on the manufacturing grid, no overlaps

proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "macros: $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macros: $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macros: $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set far [$other getBBox]
      if {[$other getName] <= $name} {
        continue
      }
      if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] &&
          [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
        puts "macros: $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "macros: $faults illegal macro placements"
  }
  puts "macros: [llength $macros] placed legally"
}
