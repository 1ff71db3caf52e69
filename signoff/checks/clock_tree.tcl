# Clock arrival at every register, SRAM and partition clock pin, one level, mode and corner a session

if {[catch {

set level $env(CLOCK_TREE_LEVEL)
set mode $env(CLOCK_TREE_MODE)
set corner $env(CLOCK_TREE_CORNER)
set result [open $env(CLOCK_TREE_RESULT) w]
puts $result "session\t$level\t$mode\t$corner"

proc optional {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Liberty
# The SRAM views have no -40 C fast corner, so the fast session takes their -55 C view.
set lib_dir $env(CLOCK_TREE_LIB_DIR)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $lib_dir/sg13g2_stdcell_$corner.lib
set srams $env(CLOCK_TREE_SRAMS)
foreach sram $srams {
  read_liberty $lib_dir/${sram}_$sram_corner.lib
}
foreach view [optional CLOCK_TREE_VIEWS] {
  read_liberty $view
  puts $result "input\tview\t$view"
}

# Netlists
foreach netlist $env(CLOCK_TREE_NETLISTS) {
  read_verilog $netlist
  puts $result "input\tnetlist\t$netlist"
}
link_design $env(CLOCK_TREE_DESIGN)

# Parasitics
# Every partition copy takes the partition's own extraction, as in the flat timing.
read_spef $env(CLOCK_TREE_SPEF)
puts $result "input\tparasitics\t$env(CLOCK_TREE_SPEF)"
set copies [optional CLOCK_TREE_COPIES]
foreach copy $copies {
  if {[sta::find_instance $copy] eq "NULL"} {
    error "no partition copy $copy in $env(CLOCK_TREE_DESIGN)"
  }
  read_spef -path $copy $env(CLOCK_TREE_COPY_SPEF)
  puts $result "copy\t$copy\t$env(CLOCK_TREE_COPY_SPEF)"
}

# Constraints
# A partition's session reads its SDC as its timing views were written
# (CLOCK_TREE_ABSTRACT), without the clock port's driving cell, so that its
# arrivals are those that the top adds to the arrival at the partition's
# clk pin.
set ::clock_tree_built 1
if {[info exists env(CLOCK_TREE_ABSTRACT)]} {
  set abstract 1
}
foreach sdc $env(CLOCK_TREE_SDC) {
  source $sdc
  puts $result "input\tsdc\t$sdc"
}
set_propagated_clock [all_clocks]

# Clock nets without parasitics
# A driver on the clock network counts only if its net has a load, because
# the tree's dummy loads drive nothing and have no parasitics. A partly
# annotated driver is listed with its unannotated loads indented below it.
report_parasitic_annotation -report_unannotated > $env(CLOCK_TREE_RESULT).annotation
set file [open $env(CLOCK_TREE_RESULT).annotation]
set annotation [split [read $file] \n]
close $file
set section ""
set counts {}
set listed {unannotated 0 "partially unannotated" 0}
set unannotated 0
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
    continue
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "partially unannotated" && [regexp {^  +\S} $line]} {
    continue
  } elseif {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    error "unparsed line in report_parasitic_annotation: $line"
  }
  dict incr listed $section
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "report_parasitic_annotation names $name, which is not a pin"
  }
  if {![sta::is_clock $pin]} {
    continue
  }
  set loads 0
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    # A top port's net has the port's name.
    set net [sta::find_net $name]
  }
  if {$net ne "NULL" && $net ne ""} {
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      if {[[$iterator next] is_load]} {
        incr loads
      }
    }
    $iterator finish
  }
  if {$loads > 0} {
    incr unannotated
    puts $result "unannotated\t[lindex $section 0]\t$name"
  }
}
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $counts $section]} {
    error "no count of $section drivers in report_parasitic_annotation"
  }
  if {[dict get $counts $section] != [dict get $listed $section]} {
    error "report_parasitic_annotation counts [dict get $counts $section] $section drivers and lists [dict get $listed $section]"
  }
}
puts $result "annotation\tclock_drivers\t$unannotated"

# Clocks
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  set kind [expr {[$clock is_virtual] ? "virtual" : "real"}]
  puts $result [format "clock\t%s\t%s\t%.4f" $name $kind [sta::time_sta_ui [$clock period]]]
}

# Sinks
# The edge that a register samples on comes from its clock-to-output and
# check arcs. A sink's early and late arrival are its least min-path and
# greatest max-path latency of that edge, from the clock's source edge.
set partition [optional CLOCK_TREE_PARTITION]
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $srams} {
    set kind sram
  } elseif {$cell eq $partition} {
    set kind partition
  } else {
    set kind register
  }
  set group $env(CLOCK_TREE_DESIGN)
  set top_name [lindex [split $pin_name /] 0]
  if {$top_name in $copies} {
    set group $top_name
  }

  set vertex [lindex [$pin vertices] 0]
  set sampling {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      foreach arc [$edge timing_arcs] {
        dict set sampling [$arc from_edge_name] 1
      }
    }
  }
  $edges finish
  if {![dict size $sampling]} {
    error "$pin_name has no clock-to-output or check arc"
  }

  set latencies {}
  foreach transition [dict keys $sampling] {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock mark propagation]} {
          error "unparsed path tag at $pin_name: $tag"
        }
        if {$propagation ne "prop"} {
          error "$clock reaches $pin_name as an ideal clock"
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        set key [list $clock $transition $side]
        if {![dict exists $latencies $key]} {
          dict set latencies $key $latency
        } elseif {$side eq "min"} {
          dict set latencies $key [expr {min($latency, [dict get $latencies $key])}]
        } else {
          dict set latencies $key [expr {max($latency, [dict get $latencies $key])}]
        }
      }
      $paths finish
    }
  }
  if {![dict size $latencies]} {
    puts $result "unclocked\t$kind\t$group\t$pin_name"
    continue
  }
  dict for {key early} $latencies {
    lassign $key clock transition side
    if {$side ne "min"} {
      continue
    }
    if {![dict exists $latencies [list $clock $transition max]]} {
      error "$clock reaches $pin_name with an early arrival only"
    }
    set late [dict get $latencies [list $clock $transition max]]
    puts $result [format "sink\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f" $clock $kind $group $transition $pin_name \
      [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
  }
}

puts $result "done"
close $result

} message]} {
  puts "clock_tree: $message"
  if {[info exists result]} {
    puts $result "error\t[string map {\n { } \t { }} $message]"
  }
  exit 1
}
