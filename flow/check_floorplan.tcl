# Hold the placed tile_labeler and the flow's settings to the floorplan and scan plan
# Usage: CHECK_DB=build/tile_labeler/3_global.odb openroad -exit flow/check_floorplan.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set faults 0
proc fault {message} {
  puts "check_floorplan: FAIL $message"
  incr ::faults
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} || [$master isBlock]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "check_floorplan: utilization %.1f%%" $utilization]
if {abs($utilization - 52.0) > 4.0} {
  fault [format "utilization %.1f%% is not within 4 points of 52%%" $utilization]
}

# Macro orientations and channels
# Pins sit on the south edge at R0, so R0 above MX makes a facing pair.
set expected {
  u_pixbuf/u_pix_bank0 R0
  u_pixbuf/u_pix_bank1 MX
  u_feat/u_feat_lo R0
  u_feat/u_feat_hi MX
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict for {path orient} $expected {
      if {[string match $path/* [$inst getName]]} {
        dict set macros $path $inst
        if {[$inst getOrient] ne $orient} {
          fault "$path is [$inst getOrient], planned $orient"
        }
      }
    }
  }
}
if {[dict size $macros] != 4} {
  fault "found [dict size $macros] of the 4 SRAMs"
} else {
  foreach {upper lower} {u_pixbuf/u_pix_bank0 u_pixbuf/u_pix_bank1 u_feat/u_feat_lo u_feat/u_feat_hi} {
    set gap [um [expr {[[[dict get $macros $upper] getBBox] yMin] - [[[dict get $macros $lower] getBBox] yMax]}]]
    puts [format "check_floorplan: %s to %s pin edges %.1f um apart" $upper $lower $gap]
    if {$gap < 80.0} {
      fault [format "channel between %s and %s is %.1f um, under 80" $upper $lower $gap]
    }
  }
  set column_east [um [[[dict get $macros u_feat/u_feat_hi] getBBox] xMax]]
  set die_centre [expr {[um [[$block getDieArea] xMax]] / 2.0}]
  if {$column_east > 0.8 * 2 * $die_centre} {
    fault "the SRAM column is not on the west side"
  }
}

# Keep-outs
set channels 0
set halos 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    incr channels
  } elseif {!$density} {
    incr halos
  }
}
puts "check_floorplan: $channels channel blockages, $halos halo blockages"
if {$channels < 2} {
  fault "$channels partial blockages in the channels, planned 2"
}
if {$halos < 4} {
  fault "$halos hard halo blockages, planned one per SRAM"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {path inst} $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + 9000 && [$macro xMin] - 9000 < [$box xMax] &&
        [$box yMin] < [$macro yMax] + 9000 && [$macro yMin] - 9000 < [$box yMax]} {
      fault "row [$row getName] reaches into the halo of $path"
    }
  }
}

# Pins on the south edge, supply pins on TopMetal1
set die [$block getDieArea]
set supply_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        if {$layer ne "TopMetal1"} {
          fault "supply pin [$bterm getName] on $layer"
        }
      } elseif {[$box yMin] != [$die yMin]} {
        fault "pin [$bterm getName] is not on the south edge"
      } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        fault "pin [$bterm getName] on $layer"
      }
    }
  }
}

if {!$supply_pins} {
  fault "no supply pins"
}

# Routing layers of the flow
set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) ni $layers} {
    fault "$name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], outside Metal2 to TopMetal1"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] ni [concat Metal1 $layers]} {
        fault "net [$net getName] routed on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# Scan flops and chains
# Placement may buffer scan_en, so a pin counts as on scan_en when its net
# reaches the port through buffers only.
proc on_net {pin target} {
  set net [$pin getNet]
  while {$net ne "NULL" && $net ne $target} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq $target}]
}
set scan_flops 0
set plain_flops 0
set gates_off_scan 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_sdfrbpq_1 {
      incr scan_flops
      if {![on_net [$inst findITerm SCE] $scan_enable]} {
        fault "scan flop [$inst getName] is not on scan_en"
      }
    }
    sg13g2_dfr* - sg13g2_sdf* {
      incr plain_flops
    }
    sg13g2_slgcp_1 {
      if {![on_net [$inst findITerm SCE] $scan_enable]} {
        incr gates_off_scan
      }
    }
  }
}
puts "check_floorplan: $scan_flops scan flops, $plain_flops other flops"
if {$scan_flops == 0 || $plain_flops > 0} {
  fault "flops not all replaced by sg13g2_sdfrbpq_1"
}
if {$gates_off_scan > 0} {
  fault "$gates_off_scan clock gates without scan_en on SCE"
}
foreach chain {0 1} {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set head {}
  foreach pin [$scan_in getITerms] {
    if {[[$pin getMTerm] getName] eq "SCD"} {
      lappend head $pin
    }
  }
  if {![llength $head]} {
    fault "scan_in\[$chain\] reaches no scan input"
  }
  set tail 0
  foreach pin [$scan_out getITerms] {
    if {[$pin isOutputSignal]} {
      incr tail
    }
  }
  if {!$tail} {
    fault "scan_out\[$chain\] is driven by no flop"
  }
}

if {$faults > 0} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: pass"
