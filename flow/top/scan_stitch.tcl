set scan_block [ord::get_db_block]
set scan_clk_chains {16 17 18}
set scan_axi_chain 19
set scan_max_length 1000

# Follows a clock pin back through clock gates and buffers to its port.
proc top_scan_clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

proc top_scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc top_scan_port_location {name} {
  set bterm [$::scan_block findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# 1 where a clock gate drives the clock pin, through buffers
proc top_scan_gated {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|clkbuf)} $master]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}

# Greedy nearest-neighbour order from the chain's scan input. A synchronizer's
# first stage never ends a chain, because the crossing check would then see
# the scan output launched from it. The last flop is a port register in
# functional mode, held to the mean clock arrival, so it is one without a
# clock gate: in release 1.2 chain 17 ended on a write queue's skid register,
# 0.42 ns after the mean behind its gate's own tree.
proc top_scan_order {insts start} {
  set remaining {}
  foreach inst $insts {
    lappend remaining [list $inst {*}[top_scan_center $inst]]
  }
  set order {}
  lassign $start x y
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $remaining {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![top_scan_gated $inst] && ![regexp {reset_sync.*stage1} [$inst getName]]} {
      set order [concat [lreplace $order $index $index] [list $inst]]
      break
    }
  }
  return $order
}

proc top_scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# scan flops of the top, by clock domain
set scan_domain_flops [dict create clk {} axi_clk {}]
set scan_plain {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    set port [top_scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_domain_flops $port]} {
      error "scan: [$inst getName] is clocked from '$port', not from clk or axi_clk"
    }
    dict lappend scan_domain_flops $port $inst
  } elseif {[regexp {^sg13g2_(dfr|dfb|sdfb)} $name]} {
    lappend scan_plain [$inst getName]
  }
}
if {[llength $scan_plain] > 0} {
  error "scan: [llength $scan_plain] flops were not replaced, for example [lindex $scan_plain 0]"
}

# The core flops are split into three chains by x, so that each chain stays
# in one third of the die, and sorted within it from its scan input.
set scan_chains [dict create]
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [top_scan_center $a] 0] - [lindex [top_scan_center $b] 0]}
}}} [dict get $scan_domain_flops clk]]
set core_count [llength $core_flops]
set chain_count [llength $scan_clk_chains]
for {set index 0} {$index < $chain_count} {incr index} {
  set from [expr {$index * $core_count / $chain_count}]
  set to [expr {($index + 1) * $core_count / $chain_count - 1}]
  dict set scan_chains [lindex $scan_clk_chains $index] [lrange $core_flops $from $to]
}
dict set scan_chains $scan_axi_chain [dict get $scan_domain_flops axi_clk]

# stitch
set scan_report [open $::env(TOP_DIR)/reports/scan_chains.txt w]
dict for {chain flops} $scan_chains {
  if {[llength $flops] == 0 || [llength $flops] > $scan_max_length} {
    error "scan: chain $chain would hold [llength $flops] flops"
  }
  set in_bterm [$scan_block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$scan_block findBTerm "scan_out\[$chain\]"]
  set order [top_scan_order $flops [top_scan_port_location "scan_in\[$chain\]"]]

  set previous [$in_bterm getNet]
  foreach inst $order {
    top_scan_connect [$inst findITerm SCD] $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $scan_block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
  }

  # the output port leaves its tie cell for the last flop
  set tied [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {[$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  set domain [expr {$chain == $scan_axi_chain ? "axi_clk" : "clk"}]
  puts $scan_report [format "chain %2d %-7s %4d flops, first %s, last %s" $chain $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan: chain $chain, $domain, [llength $order] flops"
}
close $scan_report
