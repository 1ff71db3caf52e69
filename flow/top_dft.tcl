# Top chains: two on clk and one on pclk, never mixed
# Chains come out numbered from 0 on ports of their own and are moved to
# scan_in/scan_out 8 to 10 afterwards.
# The length limit is half the flops off pclk, which gives clk two chains
# and leaves pclk's few hundred flops one.
set off_pclk 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] &&
      [get_name [get_property [get_pins [$inst getName]/CLK] clocks]] ne "pclk"} {
    incr off_pclk
  }
}
set_dft_config -max_length [expr {($off_pclk + 1) / 2}] -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {top_scan_in_{}} \
  -scan_out_name_pattern {top_scan_out_{}}

# Move the stitched chains onto their numbered ports: clk to 8 and 9, pclk
# to 10
# Every chain's clock is looked up before the first edit, because the timer
# crashes (ORD-2008) when queried between edits of the ports. The database's
# scan chain records are pointed at the new ports before the stitcher's own
# ports are removed, or the written database names a port that is gone.
proc chain_tail {head} {
  set tail $head
  while {1} {
    set next ""
    foreach pin [[[$tail findITerm Q] getNet] getITerms] {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        set next [$pin getInst]
      }
    }
    if {$next eq ""} {
      return $tail
    }
    set tail $next
  }
}

proc finish_chains {} {
  set block [ord::get_db_block]
  set chains {}
  set next_core 8
  foreach port [$block getBTerms] {
    if {![regexp {^top_scan_in_(\d+)$} [$port getName] -> chain]} {
      continue
    }
    foreach pin [[$port getNet] getITerms] {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        set head [$pin getInst]
      }
    }
    set clock [get_name [get_property [get_pins [$head getName]/CLK] clocks]]
    set index [expr {$clock eq "pclk" ? 10 : $next_core}]
    incr next_core [expr {$clock ne "pclk"}]
    dict set chains $chain [list $index $head [chain_tail $head]]
  }
  if {[dict size $chains] != 3 || $next_core != 10} {
    error "finish_chains: [dict size $chains] chains, [expr {$next_core - 8}] on clk, planned 3 and 2"
  }

  foreach record [[$block getDft] getScanChains] {
    regexp {(\d+)$} [$record getName] -> chain
    lassign [dict get $chains $chain] index head tail
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set pin [$head findITerm SCD]
    $pin disconnect
    $pin connect [$scan_in getNet]
    $scan_out disconnect
    $scan_out connect [[$tail findITerm Q] getNet]
    $record setScanIn $scan_in
    $record setScanOut $scan_out
    puts "finish_chains: chain $chain is scan_in/scan_out\[$index\]"
  }

  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match top_scan_* $name]} {
      set net [$port getNet]
      $port disconnect
      odb::dbBTerm_destroy $port
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}
