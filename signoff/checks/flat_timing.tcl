# Flat timing of the top with every partition copy, one mode and corner a session

if {[catch {

set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set result [open $env(FLAT_RESULT) w]
puts $result "session\t$mode\t$corner"

# Liberty
# The SRAM views have no -40 C fast corner, so the fast session takes their -55 C view.
set lib_dir $env(FLAT_LIB_DIR)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $lib_dir/sg13g2_stdcell_$corner.lib
foreach sram $env(FLAT_SRAMS) {
  read_liberty $lib_dir/${sram}_$sram_corner.lib
}

# Netlists
read_verilog $env(FLAT_TILE_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design $env(FLAT_TOP)

# Parasitics
# Every copy takes the partition's own extraction. Mirroring leaves its wires unchanged.
read_spef $env(FLAT_TOP_PARASITICS)/$corner.spef
# FLAT_SKIP_SPEF names a copy left without parasitics, for the check's fault run.
set skipped [expr {[info exists env(FLAT_SKIP_SPEF)] ? $env(FLAT_SKIP_SPEF) : ""}]
foreach copy $env(FLAT_COPIES) {
  if {$copy ni $skipped} {
    read_spef -path $copy $env(FLAT_TILE_PARASITICS)/$corner.spef
  }
}

# Annotation
# A driver without parasitics counts against the run only if its net has a
# load: clock-tree dummy loads, unused SRAM outputs and unread inputs drive
# nothing, and have no parasitics to read. Their count is written as well.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "report_parasitic_annotation names $name, which is not a pin"
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    # A top port's net has the port's name; an output left open has none.
    set net [sta::find_net $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set loads 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}
report_parasitic_annotation -report_unannotated > $env(FLAT_RESULT).annotation
set annotation [split [read [set file [open $env(FLAT_RESULT).annotation]]] \n]
close $file
set section ""
set counts {unannotated 0 dangling 0 partial 0}
set reported {}
set unannotated [open $env(FLAT_RESULT).unannotated w]
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set reported unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set reported partial $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "unannotated"} {
    set name [string trim $line]
    if {[load_count $name] > 0} {
      dict incr counts unannotated
      puts $unannotated $name
    } else {
      dict incr counts dangling
    }
  } elseif {$section eq "partial"} {
    dict incr counts partial
    puts $unannotated "partial $line"
  } else {
    error "unparsed line in report_parasitic_annotation: $line"
  }
}
close $unannotated
dict set counts partial [expr {[dict exists $reported partial] ? [dict get $reported partial] : 0}]
foreach kind {unannotated partial} {
  if {![dict exists $reported $kind]} {
    error "no '$kind' count in report_parasitic_annotation"
  }
}
if {[dict get $reported unannotated] != [dict get $counts unannotated] + [dict get $counts dangling]} {
  error "report_parasitic_annotation counts [dict get $reported unannotated] unannotated drivers and lists [expr {[dict get $counts unannotated] + [dict get $counts dangling]}]"
}
foreach kind {unannotated partial dangling} {
  puts $result "annotation\t$kind\t[dict get $counts $kind]"
}

# Constraints
# The SDC asks for the mean clock arrival with the tree built, so parasitics are read first.
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
foreach sdc $env(FLAT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# Worst slack per clock
# A check counts for the clock that captures it. Setup includes recovery and
# gating, hold includes removal, as in the sign-off figures.
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -to $clock -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts $result "slack\t$check\t$name\tnone"
    } else {
      puts $result [format "slack\t%s\t%s\t%.4f" $check $name $worst]
    }
  }
}
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$worst > 1e6} {
    puts $result "slack\t$check\tall\tnone"
  } else {
    puts $result [format "slack\t%s\tall\t%.4f" $check $worst]
  }
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 3 > $env(FLAT_RESULT).$check.rpt
}

puts $result "done"
close $result

} message]} {
  puts "flat_timing: $message"
  if {[info exists result]} {
    puts $result "error\t[string map {\n { } \t { }} $message]"
  }
  exit 1
}
