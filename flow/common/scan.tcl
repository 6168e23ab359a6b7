proc scan_flops {exclude} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend flops $inst
    }
  }
  return $flops
}

# swaps every flop for its scan twin and ties the scan enables to the enable
# port. runs before the power grid, since scan_replace crashes on a database
# that has one.
proc scan_swap {enable_port} {
  scan_replace
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set flops [scan_flops {}]
  foreach flop $flops {
    [$flop findITerm SCE] connect $enable
  }
  puts "scan: [llength $flops] scan flops on $enable_port"
}

proc scan_center {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# bands of the given height, walked bottom to top or top to bottom,
# alternating direction inside each band
proc scan_serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    set row [expr {[scan_center $flop y] / $band}]
    set x [scan_center $flop x]
    if {$row % 2 == ($upward ? 1 : 0)} {
      set x [expr {-$x}]
    }
    lappend keyed [list [expr {$upward ? $row : -$row}] $x $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# stitches the scan flops into one chain per scan_in and scan_out port pair,
# by location: the core is cut into vertical stripes of equal flop count, and
# each chain runs up the west half of its stripe and down the east half, so
# that both of its ends lie at the south edge next to its ports. the scan_out
# ports arrive tied low from the rtl.
proc scan_stitch {scan_in scan_out max_length {exclude {}}} {
  set block [ord::get_db_block]
  set chains [llength $scan_in]
  set flops [scan_flops $exclude]
  set count [llength $flops]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops {list [scan_center $flop x] $flop}]] {lindex $entry 1}]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains}]
    set stripe [lrange $by_x $first [expr {$last - 1}]]
    set first $last
    if {[llength $stripe] > $max_length} {
      error "scan: chain $chain would hold [llength $stripe] flops, more than $max_length"
    }

    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set order [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band 0]]

    set in_port [$block findBTerm [lindex $scan_in $chain]]
    set out_port [$block findBTerm [lindex $scan_out $chain]]
    set previous [$in_port getNet]
    foreach flop $order {
      [$flop findITerm SCD] connect $previous
      set q [$flop findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${chain}_[$flop getName]"]
        $q connect $net
      }
      set previous [$q getNet]
    }

    # replace the tie-off of the scan output
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    set drivers [$tied getITerms]
    if {[llength $drivers] == 1 && [$tied getBTermCount] == 0} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    puts "scan: chain $chain [lindex $scan_in $chain] to [lindex $scan_out $chain], [llength $order] flops"
  }
}
