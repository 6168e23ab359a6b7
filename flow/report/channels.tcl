source flow/report/files.tcl

# The blocks are fixed in the floorplan, so the placed database serves
# until the routed one exists.
if {[catch {level_files kampar_edt {layout/final.odb parasitics} 6_final.odb} files]} {
  set files [level_files kampar_edt {layout/final.odb parasitics} 3_3_detail_place.odb]
}
set database [lindex $files 0]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open doc/plan.rst r]
set plan [read $channel]
close $channel
if {![regexp {engines 0 \(west\) and 1 \(east\), R0, port edges facing\s+south, (\d+) um apart} $plan -> limit]} {
  error "no partition gap in the Kampar-EDT plan, Floorplan"
}

# placed blocks: partitions and memory macros
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set blocks [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]]
  }
}
set partitions [dict keys [dict filter $blocks script {name box} {expr {[lindex $box 4] eq "kampar_engine"}}]]
if {[llength $partitions] == 0} {
  error "no kampar_engine instance in $database"
}

# Spans of low..high, along the facing sides, that no other block covers
# inside the band band_low..band_high between them. axis is the band's.
proc open_spans {low high band_low band_high axis skip} {
  set spans [list [list $low $high]]
  dict for {name box} $::blocks {
    if {$name in $skip} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
      lassign [list $x0 $x1 $y0 $y1] across_low across_high along_low along_high
    } else {
      lassign [list $y0 $y1 $x0 $x1] across_low across_high along_low along_high
    }
    if {$across_high <= $band_low || $across_low >= $band_high} {
      continue
    }
    set next {}
    foreach span $spans {
      lassign $span start end
      if {$along_high <= $start || $along_low >= $end} {
        lappend next $span
        continue
      }
      if {$along_low > $start} {
        lappend next [list $start $along_low]
      }
      if {$along_high < $end} {
        lappend next [list $along_high $end]
      }
    }
    set spans $next
  }
  return $spans
}

# Logic in a channel. Fill, decap, tie, antenna and repeater cells leave a
# channel plain, since they serve only the wires through it.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] ||
      [regexp {^sg13g2_(fill|decap|tie|antenna|buf|inv|dlygate|clkbuf|clkinv)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc logic_cells {rectangles} {
  set count 0
  foreach cell $::cells {
    lassign $cell x y
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr count
        break
      }
    }
  }
  return $count
}

# Every pair with a partition whose sides face each other past the other
# blocks. Only the order with the second block east or north can match.
set rows {}
set names [lsort [dict keys $blocks]]
foreach first $names {
  foreach second $names {
    if {$first eq $second || ($first ni $partitions && $second ni $partitions)} {
      continue
    }
    lassign [dict get $blocks $first] ax0 ay0 ax1 ay1
    lassign [dict get $blocks $second] bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
      set gap [expr {$bx0 - $ax1}]
      set spans [open_spans [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}] $ax1 $bx0 x [list $first $second]]
      set rectangles [lmap span $spans {list $ax1 [lindex $span 0] $bx0 [lindex $span 1]}]
      set side east
    } elseif {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
      set gap [expr {$by0 - $ay1}]
      set spans [open_spans [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}] $ay1 $by0 y [list $first $second]]
      set rectangles [lmap span $spans {list [lindex $span 0] $ay1 [lindex $span 1] $by0}]
      set side north
    } else {
      continue
    }
    set length 0
    foreach span $spans {
      set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
    }
    if {$length == 0} {
      continue
    }
    lappend rows [list $first $side $second [expr {double($gap) / $dbu}] [expr {double($length) / $dbu}] [logic_cells $rectangles]]
  }
}
if {[llength $rows] == 0} {
  error "no partition faces another block in $database"
}

# A channel wider than the limit passes only if logic is placed in it.
puts "channels beside the partitions, $database"
puts ""
puts [format "%-36s %-6s %-36s %9s %11s %11s  %s" block side "facing block" "gap (um)" "length (um)" "logic cells" result]
set failures 0
foreach row [lsort -real -index 3 $rows] {
  lassign $row first side second gap length logic
  if {$gap <= $limit} {
    set result "within $limit um"
  } elseif {$logic > 0} {
    set result "holds logic"
  } else {
    set result "FAIL plain and over $limit um"
    incr failures
  }
  puts [format "%-36s %-6s %-36s %9.2f %11.2f %11d  %s" $first $side $second $gap $length $logic $result]
}
# Nets across the macro rows, counted on the routed wires where a segment
# spans the rows' centre line, and set against the plan's count of signals
# (Spine crossing). The plan's count leaves out clocks and the top's scan
# chains, so they are listed apart.
if {![regexp {so (\d+) signals cross} $plan -> planned]} {
  error "no count of crossing signals in the Kampar-EDT plan, Spine crossing"
}
set macros [dict filter $blocks script {name box} {expr {[lindex $box 4] ne "kampar_engine"}}]
set row_low ""
set row_high ""
set spine_low ""
set spine_high ""
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
dict for {name box} $macros {
  lassign $box x0 y0 x1 y1
  set row_low [expr {$row_low eq "" ? $y0 : min($row_low, $y0)}]
  set row_high [expr {$row_high eq "" ? $y1 : max($row_high, $y1)}]
  if {$x1 <= $middle} {
    set spine_low [expr {$spine_low eq "" ? $x1 : max($spine_low, $x1)}]
  } elseif {$x0 >= $middle} {
    set spine_high [expr {$spine_high eq "" ? $x0 : min($spine_high, $x0)}]
  }
}
if {$row_low eq "" || $spine_low eq "" || $spine_high eq ""} {
  error "no macro rows with a spine between their halves in $database"
}
set centre [expr {($row_low + $row_high) / 2}]
array set crossing {}
foreach kind {functional scan clock} {
  foreach where {spine lanes unrouted} {
    set crossing($kind,$where) 0
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  set where ""
  if {$wire eq "NULL"} {
    set ys [lmap iterm [$net getITerms] {lindex [$iterm getAvgXY] 2}]
    if {[llength $ys] > 1 && [tcl::mathfunc::min {*}$ys] < $centre && [tcl::mathfunc::max {*}$ys] > $centre} {
      set where unrouted
      incr unrouted
    }
  } else {
    set path_iterator [odb::dbWirePathItr]
    $path_iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
  }
  while {$wire ne "NULL" && $where eq "" && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [$shape yMin] < $centre && [$shape yMax] > $centre} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set where [expr {$x > $spine_low && $x < $spine_high ? "spine" : "lanes"}]
        break
      }
    }
  }
  if {$where eq ""} {
    continue
  }
  set kind functional
  if {[$net getSigType] eq "CLOCK"} {
    set kind clock
  } else {
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}
    }]
    if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -regexp $loads {^(SCD|SCE)$}]] == 0} {
      set kind scan
    }
  }
  incr crossing($kind,$where)
}
puts ""
puts [format "nets across the macro rows (centre line y = %.2f um, spine x = %.2f to %.2f um)" \
  [expr {double($centre) / $dbu}] [expr {double($spine_low) / $dbu}] [expr {double($spine_high) / $dbu}]]
puts ""
puts [format "%-12s %7s %7s %9s %7s" kind spine lanes unrouted total]
foreach kind {functional scan clock} {
  set total($kind) [expr {$crossing($kind,spine) + $crossing($kind,lanes) + $crossing($kind,unrouted)}]
  puts [format "%-12s %7d %7d %9d %7d" $kind $crossing($kind,spine) $crossing($kind,lanes) \
    $crossing($kind,unrouted) $total($kind)]
}
if {$unrouted > 0} {
  puts "unrouted nets are counted where their pins lie on both sides of the centre line"
}
set functional $total(functional)
puts [format "functional nets %d against the plan's %d signals (%.2f times)" $functional $planned \
  [expr {double($functional) / $planned}]]

puts ""
if {$failures > 0} {
  puts "channels: FAIL $failures plain channels wider than $limit um"
  exit 1
}
puts "channels: PASS, no plain channel beside a partition wider than $limit um"
