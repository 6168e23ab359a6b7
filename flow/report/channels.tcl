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

set plan_file [expr {[info exists ::env(REPORT_PLAN)] ? $::env(REPORT_PLAN) : "doc/plan.rst"}]
set channel [open $plan_file r]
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
set functional_nets {}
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
  if {$kind eq "functional"} {
    lappend functional_nets $net
  }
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

# The plan's rows of crossing signals, which must add up to its count.
set table_start [string first "* - Crossing the spine" $plan]
if {$table_start < 0} {
  error "no table of crossing signals in $plan_file, Spine crossing"
}
set table [string range $plan $table_start [string first "\n\n" $plan $table_start]]
set plan_rows {}
foreach row [lrange [split [string map [list "\n   * - " \x01] $table] \x01] 1 end] {
  set cells [split [string map [list "\n     - " \x02] $row] \x02]
  set label [regsub -all {\s+} [string trim [lindex $cells 0]] " "]
  if {![regexp {^(\d+)} [string trim [lindex $cells end]] -> count]} {
    error "no signal count in the row '$label' of $plan_file, Spine crossing"
  }
  if {$label ne "total"} {
    dict set plan_rows $label $count
  }
}
set crossing_failures {}
set row_sum [tcl::mathop::+ {*}[dict values $plan_rows]]
if {$row_sum != $planned} {
  lappend crossing_failures "the plan's rows add up to $row_sum signals, not its $planned"
}

# The plan's signals by RTL name and plan row, the row given by the start of
# its label. Synthesis keeps one name of nets that are equal, so the column
# words stand for the southbound bus (bits 0 to 31 and 64 to 95) and the
# northbound lanes (32 to 63 and 96 to 127), and row_merge for the row words
# once the floorplan has removed their keep buffers. The merged row word
# (bist_data), the engines' read data and the column valids count with the
# row word that travels their way.
set rules {
  {"southbound write bus" any {u_bank_arbiter\.south_(data|addr)}}
  {"southbound write bus" any {u_bank_arbiter\.column_word} 0 31}
  {"southbound write bus" any {u_bank_arbiter\.column_word} 64 95}
  {"southbound write bus" southbound {macro_din} 256 511}
  {"southbound north row word" any {u_tile_buffer\.(north_word|row_merge)} 0 63}
  {"southbound north row word" southbound {bist_data|rd_data|rd_data_valid|u_tile_buffer\.(column_returned|packer_returned)}}
  {"southbound north row word" southbound {u_engine[23]/rd_data(_valid)?}}
  {"northbound south row word" any {u_tile_buffer\.south_word}}
  {"northbound south row word" any {u_tile_buffer\.row_merge} 64 127}
  {"northbound south row word" northbound {bist_data|rd_data|rd_data_valid|u_tile_buffer\.(column_returned|bist_returned)}}
  {"northbound south row word" northbound {u_engine[01]/rd_data(_valid)?}}
  {"northbound column-pass lanes" any {u_bank_arbiter\.column_word} 32 63}
  {"northbound column-pass lanes" any {u_bank_arbiter\.column_word} 96 127}
  {"northbound column-pass lanes" northbound {u_bank_arbiter\.gen_queue\[[23]\]\.u_write_queue\.head_valid}}
  {"arbiter control to the south row" any {row_pass|ingest_valid|ingest_bank|bist_buffer_valid|bist_buffer_write}}
  {"arbiter control to the south row" any {bist_buffer_macro} 0 1}
  {"arbiter control to the south row" any {u_bank_arbiter\.(column_read_macro|column_write_macro|gen_bist_row\[1\]\..*)}}
  {"arbiter control to the south row" any {u_bank_arbiter\.bist_row_(valid|write)} 1 1}
  {"arbiter control to the south row" southbound {u_bank_arbiter\.gen_queue\[[01]\]\.u_(read|write)_queue\.head_valid}}
  {"arbiter control to the south row" any {u_bank_arbiter\.gen_queue\[[23]\]\.u_(read|write)_queue\.(pop|head_load)}}
  {"arbiter control from the south queues" any {u_bank_arbiter\.gen_queue\[[23]\]\.u_read_queue\.head_valid}}
  {"arbiter control from the south queues" northbound {u_bank_arbiter\.gen_queue\[[23]\]\.u_write_queue\.(empty|skid_count)}}
  {"arbiter control from the south queues" any {packer_read_valid|packer_read_addr}}
  {"sequencer" any {seq_start|seq_pass|drain_start|drain_end|u_engine[23]/seq_(start|pass|done)}}
  {"sequencer" any {seq_done} 2 3}
  {"BIST port and the stack macros" any {engine_bist_en|engine_bist_wen|u_engine[23]/bist_.*}}
  {"BIST port and the stack macros" any {engine_bist_valid|engine_bist_dout_valid} 2 3}
  {"BIST port and the stack macros" any {engine_bist_dout} 64 127}
  {"BIST port and the stack macros" any {bist_buffer_addr} 0 7}
  {"BIST port and the stack macros" any {bist_buffer_data} 0 31}
  {"scan, test mode and reset" any {scan_in|scan_out} 8 15}
  {"scan, test mode and reset" any {u_engine[23]/scan_(in|out)}}
  {trees any {rst_n|axi_rst_n|core_rst_n|axi_domain_rst_n|scan_en|test_mode}}
  {trees any {u_(core|axi)_reset_sync\..*}}
}
set rule_rows {}
foreach rule $rules {
  set label [lindex $rule 0]
  if {$label eq "trees"} {
    continue
  }
  set matches [lsearch -all -inline -glob [dict keys $plan_rows] "$label*"]
  if {[llength $matches] != 1} {
    error "no single row of $plan_file, Spine crossing, starts with '$label'"
  }
  dict set rule_rows $label [lindex $matches 0]
}

proc generated_net {name} {
  regexp {^(_\d+_|net\d+)$} $name
}

proc generated_inst {name} {
  regexp {^(_\d+_|[a-z_]+\d+)$} $name
}

proc plain {name} {
  regsub {\$_.*$} [string map {\\ ""} $name] ""
}

proc repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)_} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}
}

# nets from the first one driven by logic, a port or a block down to net
proc repeater_chain {net} {
  set chain [list $net]
  while {[set iterm [driver $net]] ne "" && [repeater [$iterm getInst]] &&
         [llength [set inputs [input_iterms [$iterm getInst]]]] > 0} {
    set net [[lindex $inputs 0] getNet]
    set chain [linsert $chain 0 $net]
  }
  return $chain
}

# loads of net past its repeaters
proc leaf_iterms {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_iterms [$output getNet]]
        }
      }
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# RTL names on the chain, else the block pin, register or port that drives it
proc own_names {net} {
  set chain [repeater_chain $net]
  set names [lmap link $chain {expr {[generated_net [$link getName]] ? [continue] : [plain [$link getName]]}}]
  if {[llength $names] > 0} {
    return $names
  }
  set root [lindex $chain 0]
  set iterm [driver $root]
  if {$iterm eq ""} {
    return [lmap bterm [$root getBTerms] {$bterm getName}]
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list [pin_name $iterm]]
  }
  if {[[$inst getMaster] isSequential] && ![generated_inst [$inst getName]]} {
    return [list [plain [$inst getName]]]
  }
  return {}
}

# Named signals that meet an unnamed net within depth logic cells: upstream
# through the driving cell's inputs, then downstream through its loads.
proc neighbour_names {net depth} {
  set sources {}
  set root [lindex [repeater_chain $net] 0]
  set iterm [driver $root]
  if {$iterm ne "" && ![[[$iterm getInst] getMaster] isBlock]} {
    foreach input [input_iterms [$iterm getInst]] {
      lappend sources {*}[upstream_names [$input getNet] $depth]
    }
  }
  foreach bterm [$root getBTerms] {
    lappend sources [$bterm getName]
  }
  return [list [lsort -unique $sources] [lsort -unique [downstream_names $net $depth]]]
}

proc upstream_names {net depth} {
  set names [own_names $net]
  if {[llength $names] > 0 || $depth <= 1} {
    return $names
  }
  set iterm [driver [lindex [repeater_chain $net] 0]]
  if {$iterm eq ""} {
    return {}
  }
  foreach input [input_iterms [$iterm getInst]] {
    lappend names {*}[upstream_names [$input getNet] [expr {$depth - 1}]]
  }
  return $names
}

proc downstream_names {net depth} {
  if {$depth <= 0} {
    return {}
  }
  set names {}
  foreach leaf [leaf_iterms $net] {
    set inst [$leaf getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      lappend names [pin_name $leaf]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} {
        continue
      }
      if {[generated_net [$load_net getName]]} {
        lappend names {*}[downstream_names $load_net [expr {$depth - 1}]]
      } else {
        lappend names [plain [$load_net getName]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return $names
}

proc north {iterm} {
  expr {[lindex [$iterm getAvgXY] 2] > $::centre}
}

# A net that crosses only to reach scan inputs is a link of the top's scan chains.
proc scan_link {net} {
  set sides {}
  set scan 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      set scan 1
    } else {
      lappend sides [north $iterm]
    }
  }
  expr {$scan && [llength [lsort -unique $sides]] < 2}
}

proc base_name {name} {
  regsub {\[\d+\]$} $name ""
}

proc index_of {name} {
  expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}
}

# Each functional net is traced to the RTL signals it carries: the names on
# its repeater chain or what drives the chain, else the named signals within
# three logic cells upstream, then downstream. The first rule that matches
# one of them sets the kind and the plan row, and a named net that no rule
# matches counts with the others. A net with no RTL name near it fails the
# report, as it cannot be accounted for.
set classes {}
set net_names {}
set unclassified {}
set plan_roots {}
foreach net $functional_nets {
  set tiers [list [own_names $net]]
  if {[llength [lindex $tiers 0]] == 0} {
    set tiers [neighbour_names $net 3]
  }
  set names [concat {*}$tiers]
  if {[llength $names] == 0} {
    lappend unclassified [plain [$net getName]]
    continue
  }
  dict set net_names $net $names
  if {[scan_link $net]} {
    dict set classes $net [list others "scan chain links" ""]
    continue
  }
  set iterm [driver [lindex [repeater_chain $net] 0]]
  set direction [expr {$iterm eq "" ? "any" : ([north $iterm] ? "southbound" : "northbound")}]
  set match ""
  foreach tier $tiers {
    foreach rule $rules {
      lassign $rule label facing pattern low high
      if {$facing ne "any" && $facing ne $direction} {
        continue
      }
      foreach name $tier {
        set index [index_of $name]
        if {[regexp "^($pattern)\$" [base_name $name]] && ($low eq "" || ($index >= $low && $index <= $high))} {
          set match [list $label [base_name $name]]
          break
        }
      }
      if {$match ne ""} {
        break
      }
    }
    if {$match ne ""} {
      break
    }
  }
  if {$match eq ""} {
    dict set classes $net [list others [base_name [lindex $names 0]] ""]
  } elseif {[lindex $match 0] eq "trees"} {
    dict set classes $net [list trees [lindex $match 1] ""]
  } else {
    dict set classes $net [list plan [lindex $match 1] [dict get $rule_rows [lindex $match 0]]]
    dict lappend plan_roots [lindex [repeater_chain $net] 0] $net
  }
}

# A plan signal that crosses more than once counts once. The segment nearest
# its root stays with the plan, and the others are buffered segments.
dict for {root nets} $plan_roots {
  set nets [lsort -command {apply {{a b} {
    expr {[llength [repeater_chain $a]] - [llength [repeater_chain $b]]}
  }}} $nets]
  foreach net [lrange $nets 1 end] {
    dict set classes $net [lreplace [dict get $classes $net] 0 0 buffered]
  }
}

set kind_labels {
  plan "plan signals"
  trees "reset and scan-enable trees"
  buffered "buffered segments of plan signals"
  others "others"
}
set kind_count [dict map {kind label} $kind_labels {expr 0}]
set groups {}
set row_count [dict map {label count} $plan_rows {expr 0}]
dict for {net class} $classes {
  lassign $class kind group row
  dict incr kind_count $kind
  dict incr groups [list $kind $group]
  if {$kind eq "plan"} {
    dict incr row_count $row
  }
}
set kind_sum [tcl::mathop::+ {*}[dict values $kind_count]]

set listing [open $report_dir/channels_nets.txt w]
dict for {net class} $classes {
  lassign $class kind group row
  puts $listing [format "%-40s %-9s %-44s %-40s %s" [plain [$net getName]] $kind $group [string range $row 0 39] \
    [lrange [dict get $net_names $net] 0 5]]
}
close $listing

puts ""
puts "functional nets across the macro rows by kind"
puts ""
puts [format "%-36s %7s" kind nets]
dict for {kind label} $kind_labels {
  puts [format "%-36s %7d" $label [dict get $kind_count $kind]]
}
puts [format "%-36s %7d" "not classified" [llength $unclassified]]
puts [format "%-36s %7d" "total of the kinds" $kind_sum]

puts ""
puts "five largest groups of each kind"
puts ""
puts [format "%-36s %-56s %7s" kind group nets]
dict for {kind label} $kind_labels {
  set ranked [lsort -integer -decreasing -stride 2 -index 1 \
    [dict filter $groups script {key count} {expr {[lindex $key 0] eq $kind}}]]
  foreach {key count} [lrange $ranked 0 [expr {2 * 5 - 1}]] {
    puts [format "%-36s %-56s %7d" $label [lindex $key 1] $count]
  }
}

puts ""
puts [format "%-64s %8s %9s" "plan row (Spine crossing)" planned crossing]
dict for {label count} $plan_rows {
  puts [format "%-64s %8d %9d" [string range $label 0 63] $count [dict get $row_count $label]]
}
puts [format "%-64s %8d %9d" total $row_sum [dict get $kind_count plan]]

if {[llength $unclassified] > 0} {
  lappend crossing_failures "nets without an RTL signal: [llength $unclassified]\
    ([join [lrange [lsort $unclassified] 0 9] {, }])"
}
if {$kind_sum != $functional} {
  lappend crossing_failures "the kinds add up to $kind_sum nets, not the $functional functional nets"
}

puts ""
if {$failures > 0} {
  lappend crossing_failures "$failures plain channels wider than $limit um"
}
if {[llength $crossing_failures] > 0} {
  puts "channels: FAIL [join $crossing_failures {; }]"
  exit 1
}
puts "channels: PASS, no plain channel beside a partition wider than $limit um, every net across the macro rows classified"
