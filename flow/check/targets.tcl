set repo [file normalize [file join [file dirname [info script]] .. ..]]
set failures 0

# Runs one named check, whose body returns a pass flag and the measured
# value. A body that cannot run counts as a failure.
proc check {name body} {
  global failures
  if {[catch {uplevel 1 $body} result]} {
    set result [list 0 "cannot run: $result"]
  }
  lassign $result ok value
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-23s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value]
}

proc read_text {path} {
  set channel [open [file join $::repo $path] r]
  set text [read $channel]
  close $channel
  return $text
}

# Settings are read by replaying the top-level set commands of a flow script
# in a safe interpreter, where the commands below are recorded instead of run.
# Their arguments then come out with the script's own variables substituted.
# A line that needs the database fails there and leaves its variable unset.
set recorded_commands {cut_rows set_routing_layers add_pdn_stripe scan_stitch}

proc flow_settings {path} {
  global settings recorded_commands
  if {[info exists settings($path)]} {
    return $settings($path)
  }
  set interp [interp create -safe]
  foreach command $recorded_commands {
    $interp eval [list proc $command args "lappend ::calls($command) \$args"]
  }
  regsub -all {\\\n\s*} [read_text $path] { } text
  foreach line [split $text \n] {
    if {[lindex [split $line] 0] in [concat set $recorded_commands]} {
      catch {$interp eval $line}
    }
  }
  set settings($path) $interp
  return $interp
}

proc setting {path name} {
  return [[flow_settings $path] eval [list set $name]]
}

proc calls {path command} {
  set interp [flow_settings $path]
  if {![$interp eval [list info exists ::calls($command)]]} {
    error "no $command in $path"
  }
  return [$interp eval [list set ::calls($command)]]
}

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} {
    error "no $name in {$arguments}"
  }
  return [lindex $arguments [expr {$index + 1}]]
}

# place_macro orientations in a floorplan script, by the name argument
proc stated_orientations {path} {
  set stated {}
  regsub -all {\\\n\s*} [read_text $path] { } text
  foreach line [split $text \n] {
    if {[regexp {^\s*place_macro .*-macro_name (.+) -location .*-orientation (\w+)} $line -> name orient]} {
      lappend stated $name $orient
    }
  }
  return $stated
}

proc package_value {name} {
  if {![regexp "localparam int $name = (\\d+);" [read_text rtl/kampar_pkg.sv] -> value]} {
    error "kampar_pkg::$name not found"
  }
  return $value
}

proc limit_value {name} {
  if {![regexp -line "^$name = \"(\\w+)\"" [read_text signoff/$::level.limits.toml] -> value]} {
    error "$name not found in the $::level limits"
  }
  return $value
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc center {box axis} {
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# the die edges that a port's pins touch from inside
proc pin_edge {bterm} {
  set die $::die
  set edges {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      return "outside the die"
    }
    foreach edge {north south west east} touch [list [expr {[$box yMax] == [$die yMax]}] [expr {[$box yMin] == [$die yMin]}] \
        [expr {[$box xMin] == [$die xMin]}] [expr {[$box xMax] == [$die xMax]}]] {
      if {$touch && $edge ni $edges} {
        lappend edges $edge
      }
    }
  }
  if {[llength $edges] == 0} {
    return "not on an edge"
  }
  return [join $edges " and "]
}

proc pin_side {pattern edge} {
  set count 0
  set off {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern [$bterm getName]]} {
      continue
    }
    incr count
    set where [pin_edge $bterm]
    if {$where ne $edge} {
      lappend off "[$bterm getName] ($where)"
    }
  }
  if {$count == 0} {
    error "no port matches $pattern"
  }
  set value "[expr {$count - [llength $off]}] of $count on the $edge edge"
  if {[llength $off] > 0} {
    append value ", off: [join [lrange $off 0 4] {, }]"
  }
  return [list [expr {[llength $off] == 0}] $value]
}

proc macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc half {inst} {
  return [expr {[center [$inst getBBox] y] > [center $::die y] ? "north" : "south"}]
}

# scan inputs and output ports that a net reaches through buffers
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

# clock port of a flop, back through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return "none"
}

# flops of one chain from scan_in to scan_out, and their clock ports
proc scan_chain {index} {
  set in [$::block findBTerm "scan_in\[$index\]"]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    error "scan_in\[$index\] missing or unconnected"
  }
  set flops {}
  set domains {}
  set net [$in getNet]
  while 1 {
    lassign [scan_loads $net] next ports
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $index branches after [llength $flops] flops"
    }
    set flop [lindex $next 0]
    if {[info exists ::on_chain($flop)]} {
      error "chain $index meets [$flop getName] a second time"
    }
    set ::on_chain($flop) $index
    lappend flops $flop
    set domain [clock_port [$flop findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "chain $index ends at the unconnected output of [$flop getName]"
    }
  }
  if {[llength $flops] > 0 && "scan_out\[$index\]" ni $ports} {
    error "chain $index does not reach scan_out\[$index\]"
  }
  return [list $flops $domains]
}

# database

if {![info exists ::env(TARGETS_DB)]} {
  error "TARGETS_DB is not set"
}
read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set level [$block getName]
switch $level {
  kampar_engine {set flow flow/engine}
  kampar_edt {set flow flow/top}
  default {error "$level is neither kampar_engine nor kampar_edt"}
}
puts "targets: $level, $::env(TARGETS_DB)"

# outline and utilization

set aspect [dict get {kampar_engine 2.0 kampar_edt 1.5} $level]
check outline {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  list [expr {abs($ratio / $aspect - 1) <= 0.02}] \
    [format "%.2f x %.2f um, ratio %.3f (target %.1f within 2%%)" [um [$die dx]] [um [$die dy]] $ratio $aspect]
}

if {$level eq "kampar_engine"} {
  check outline.setting {
    set width [setting $flow/floorplan.tcl die_width]
    set height [setting $flow/floorplan.tcl die_height]
    set ratio [expr {double($width) / $height}]
    list [expr {abs($ratio / $aspect - 1) <= 0.02}] "die_width $width, die_height $height, ratio [format %.3f $ratio]"
  }

  # cells and macros over the core. the clock tree, hold and repair buffers
  # add about 4 points after global placement (engine-12: 52.4% placed, 56.1%
  # routed), so the placed figure may lie up to 6 points under the target.
  check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isFiller] && ![string match ENDCAP* [$master getType]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    list [expr {$utilization >= 50.0 && $utilization <= 57.0}] [format "%.1f%% (target 56, placed 50 to 57)" $utilization]
  }
}

# pin sides

if {$level eq "kampar_engine"} {
  check pins.south [list pin_side {.} south]

  check pins.clk {
    set offset [expr {[center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox] x] - [center $die x]}]
    list [expr {abs($offset) <= 0.02 * [$die dx]}] [format "%.1f um from the middle of the south edge (within 2%%)" [um $offset]]
  }
} else {
  set pin_groups {
    edge {^edge_} west
    dist {^dist_} east
    axi {^s_axi_} north
    bist {^bist_} north
    control {^(clk|axi_clk|rst_n|axi_rst_n|test_mode|scan_en|scan_in|scan_out)(\[|$)} north
  }
  foreach {group pattern edge} $pin_groups {
    check pins.$group [list pin_side $pattern $edge]
  }

  check pins.other {
    set others {}
    foreach bterm [$block getBTerms] {
      set grouped [expr {[$bterm getSigType] in {POWER GROUND}}]
      foreach {group pattern edge} $pin_groups {
        incr grouped [regexp $pattern [$bterm getName]]
      }
      if {!$grouped} {
        lappend others [$bterm getName]
      }
    }
    list [expr {[llength $others] == 0}] [string trim "[llength $others] ports outside the planned interfaces [lrange $others 0 4]"]
  }
}

# macro placement and orientation

if {$level eq "kampar_engine"} {
  check macros.stack {
    # the floorplan takes the stacks in name order
    set stacks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [list [macro {(^|[./])u_stack0([./]|$)}] [macro {(^|[./])u_stack1([./]|$)}]]]
    set ok 1
    set value {}
    foreach {name orient} [stated_orientations $flow/floorplan.tcl] {
      if {[regexp {\$macros (\d)\]} $name -> index] || [regexp {u_stack(\d)} $name -> index]} {
        set inst [lindex $stacks $index]
        if {[$inst getOrient] ne $orient || [half $inst] ne "north"} {
          set ok 0
        }
        lappend value "[$inst getName] [$inst getOrient] [half $inst] (stated $orient north)"
      }
    }
    list [expr {$ok && [llength $value] == 2}] [join $value ", "]
  }
} else {
  set engine_rows {0 {north R0} 1 {north R0} 2 {south MX} 3 {south MX}}
  check macros.engines {
    set ok 1
    set value {}
    dict for {index target} $engine_rows {
      set inst [macro "^u_engine$index\$"]
      if {[list [half $inst] [$inst getOrient]] ne $target} {
        set ok 0
      }
      lappend value "$index [half $inst] [$inst getOrient]"
    }
    list $ok "[join $value {, }] (target 0 and 1 north R0, 2 and 3 south MX)"
  }

  check macros.engines.setting {
    set stated {}
    foreach {name orient} [stated_orientations $flow/floorplan.tcl] {
      if {[regexp {\$engines (\d)\]} $name -> index] || [regexp {u_engine(\d)} $name -> index]} {
        dict set stated $index $orient
      }
    }
    set ok [expr {[dict size $stated] == 4}]
    dict for {index orient} $stated {
      if {$orient ne [lindex [dict get $engine_rows $index] 1]} {
        set ok 0
      }
    }
    list $ok "place_macro orientations $stated"
  }

  check macros.buffers {
    set wrong {}
    set count 0
    foreach inst [$block getInsts] {
      if {![regexp {u_bank([0-3])_(even|odd)} [$inst getName] -> bank] || ![[$inst getMaster] isBlock]} {
        continue
      }
      incr count
      set target [expr {$bank < 2 ? "north MX" : "south R0"}]
      if {"[half $inst] [$inst getOrient]" ne $target} {
        lappend wrong "[$inst getName] [half $inst] [$inst getOrient]"
      }
    }
    list [expr {$count == 8 && [llength $wrong] == 0}] \
      [string trim "[expr {$count - [llength $wrong]}] of $count as planned (banks 0 and 1 north MX, 2 and 3 south R0) [join $wrong {, }]"]
  }

  check macros.engine_gap {
    set gaps {}
    foreach {west east} {0 1 2 3} {
      set west_box [[macro "^u_engine$west\$"] getBBox]
      set east_box [[macro "^u_engine$east\$"] getBBox]
      lappend gaps [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    }
    set setting [setting $flow/floorplan.tcl engine_gap]
    set ok [expr {[tcl::mathfunc::max {*}$gaps $setting] <= 30.0 && [tcl::mathfunc::min {*}$gaps] >= 0}]
    list $ok [format "%.2f um (0 to 1), %.2f um (2 to 3), engine_gap %.2f um (at most 30)" {*}$gaps $setting]
  }
}

# Keep-out. No row may come nearer a macro than the halo that the floorplan
# gives cut_rows, and that halo must not be zero.
check keepout {
  set arguments [lindex [calls $flow/floorplan.tcl cut_rows] end]
  set halo_x [option $arguments -halo_width_x]
  set halo_y [option $arguments -halo_width_y]
  set near_x 1e9
  set near_y 1e9
  set under {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set across_x [expr {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]}]
      set across_y [expr {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]}]
      if {$across_x && $across_y} {
        lappend under [$inst getName]
      } elseif {$across_y} {
        set near_x [expr {min($near_x, [um [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]])}]
      } elseif {$across_x} {
        set near_y [expr {min($near_y, [um [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]])}]
      }
    }
  }
  set ok [expr {$halo_x > 0 && $halo_y > 0 && [llength $under] == 0 &&
                $near_x >= $halo_x - 0.001 && $near_y >= $halo_y - 0.001}]
  set value [format "rows at least %.2f um beside and %.2f um above or below a macro (cut_rows halo %.2f, %.2f um)" \
    $near_x $near_y $halo_x $halo_y]
  if {[llength $under] > 0} {
    append value ", rows under [lsort -unique $under]"
  }
  list $ok $value
}

# routing layers and supply pins

set top_layer [limit_value top_layer]
set supply_layer [limit_value top_supply_layer]

check layers {
  set lowest [$block getMinRoutingLayer]
  set highest [$block getMaxRoutingLayer]
  if {$highest <= 0} {
    error "no routing layer range in the database"
  }
  set names [lmap routing [list $lowest $highest] {[$tech findRoutingLayer $routing] getName}]
  list [expr {$lowest >= [layer_level Metal1] && $highest == [layer_level $top_layer]}] \
    "[join $names { to }] (target Metal1 to $top_layer)"
}

check layers.setting {
  set ranges {}
  foreach path [lsort [glob -directory [file join $repo $flow] *.tcl]] {
    set path [file join $flow [file tail $path]]
    if {[catch {calls $path set_routing_layers} commands]} {
      continue
    }
    foreach arguments $commands {
      lappend ranges [option $arguments -signal] [option $arguments -clock]
    }
  }
  if {[llength $ranges] == 0} {
    error "no set_routing_layers in $flow"
  }
  set ok 1
  foreach range [lsort -unique $ranges] {
    lassign [split $range -] lowest highest
    if {[layer_level $lowest] < [layer_level Metal1] || [layer_level $highest] != [layer_level $top_layer]} {
      set ok 0
    }
  }
  list $ok "set_routing_layers [lsort -unique $ranges] in $flow (target Metal1 to $top_layer)"
}

check supply {
  set layers {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      error "$name has no pins"
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  list [expr {$layers eq $supply_layer}] "VDD and VSS pins on $layers (target $supply_layer)"
}

check supply.setting {
  set highest ""
  foreach arguments [calls $flow/pdn.tcl add_pdn_stripe] {
    set layer [option $arguments -layer]
    if {$highest eq "" || [layer_level $layer] > [layer_level $highest]} {
      set highest $layer
    }
  }
  list [expr {$highest eq $supply_layer}] "top grid layer $highest in $flow/pdn.tcl (target $supply_layer)"
}

# scan chains

set engine_chains [package_value EngineScanChains]
if {$level eq "kampar_engine"} {
  set first 0
  set chain_count $engine_chains
  check scan.setting {
    set stated [setting $flow/gpl.tcl chains]
    set length [lindex [calls $flow/gpl.tcl scan_stitch] end 2]
    list [expr {$stated == $chain_count && $length <= 1000}] \
      "chains $stated (kampar_pkg::EngineScanChains $chain_count), at most $length flops (limit 1000)"
  }
} else {
  set first [expr {4 * $engine_chains}]
  set chain_count [package_value TopScanChains]
  check scan.setting {
    set path $flow/scan_stitch.tcl
    set stated [lsort -integer [concat [setting $path scan_clk_chains] [setting $path scan_axi_chain]]]
    set length [setting $path scan_max_length]
    set ok [expr {[llength $stated] == $chain_count && [lindex $stated 0] == $first &&
                  [lindex $stated end] == $first + $chain_count - 1 && $length <= 1000}]
    list $ok "chains $stated (kampar_pkg::TopScanChains $chain_count from $first), at most $length flops (limit 1000)"
  }
}

set traced {}
set stitched 0
if {[catch {
  for {set index $first} {$index < $first + $chain_count} {incr index} {
    set chain [scan_chain $index]
    dict set traced $index $chain
    incr stitched [llength [lindex $chain 0]]
  }
} trace_error]} {
  check scan [list list 0 $trace_error]
} elseif {$stitched == 0 && [info exists ::env(TARGETS_STAGE)] && $::env(TARGETS_STAGE) eq "prestitch"} {
  puts [format "%-4s %-23s %s" SKIP scan "not stitched yet, declared pre-stitch"]
} elseif {$stitched == 0} {
  check scan {list 0 "not stitched yet"}
} else {
  check scan.count {
    set ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
    set empty {}
    dict for {index chain} $traced {
      if {[llength [lindex $chain 0]] == 0} {
        lappend empty $index
      }
    }
    list [expr {$ports == $first + $chain_count && [llength $empty] == 0}] \
      "[expr {$chain_count - [llength $empty]}] of $chain_count chains stitched from $first, $ports scan_in ports (target [expr {$first + $chain_count}])"
  }

  check scan.length {
    set lengths [lmap {index chain} $traced {llength [lindex $chain 0]}]
    list [expr {[tcl::mathfunc::max {*}$lengths] <= 1000}] "flops per chain [join $lengths { }] (at most 1000)"
  }

  check scan.domains {
    set ok 1
    set value {}
    dict for {index chain} $traced {
      set domains [lindex $chain 1]
      if {[llength $domains] > 1 || [lindex $domains 0] ni {clk axi_clk}} {
        set ok 0
      }
      lappend value "$index [join $domains +]"
    }
    list $ok [join $value ", "]
  }

  check scan.coverage {
    set loose {}
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] ne "NULL"} {
        incr count
        if {![info exists on_chain($inst)]} {
          lappend loose [$inst getName]
        }
      }
    }
    list [expr {[llength $loose] == 0}] [string trim "$stitched of $count scan flops on a chain [lrange $loose 0 2]"]
  }
}

puts "targets: $level, $failures failed"
exit [expr {$failures > 0}]
