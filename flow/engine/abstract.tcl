source flow/common/kit.tcl
set_thread_count 8

set lef build/kampar_engine/kampar_engine.lef
read_db build/kampar_engine/6_final.odb
kit_refuse_design
write_abstract_lef -bloat_occupied_layers $lef

# pin antenna areas
# write_abstract_lef leaves them out, so the top would see the wires that it
# adds to the partition's pins unchecked. each pin gets the gate area of the
# cells that its net drives inside the partition and the diffusion area of
# its driver and diodes, summed from the cells' own LEF.
proc lef_antenna_areas {file} {
  set areas [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set areas $macro/$pin {0.0 0.0}
      continue
    }
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
      lassign [dict get $areas $macro/$pin] gate diff
      if {$kind eq "GATE"} {
        set gate [expr {$gate + $area}]
      } else {
        set diff [expr {$diff + $area}]
      }
      dict set areas $macro/$pin [list $gate $diff]
    }
  }
  close $channel
  return $areas
}

set cell_areas [dict merge [lef_antenna_areas $kit_cell_lef] \
  [lef_antenna_areas [kit_macro_lef RM_IHPSG13_2P_256x32_c2_bm_bist]]]
set pin_areas [dict create]
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  # an unread input has no gate that its wire could charge
  if {[llength [$net getITerms]] == 0} {
    lappend unread [$bterm getName]
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $cell_areas $key]} {
      error "abstract: no antenna areas for $key on [$bterm getName]"
    }
    lassign [dict get $cell_areas $key] cell_gate cell_diff
    set gate [expr {$gate + $cell_gate}]
    set diff [expr {$diff + $cell_diff}]
  }
  dict set pin_areas [$bterm getName] [list $gate $diff]
}

set channel [open $lef r]
set lines [split [read $channel] \n]
close $channel
set written {}
set pin ""
set annotated 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  }
  if {$pin ne "" && [regexp {^\s*PORT\s*$} $line] && [dict exists $pin_areas $pin]} {
    lassign [dict get $pin_areas $pin] gate diff
    if {$gate > 0} {
      lappend written "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend written [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0 || $diff > 0} {
      incr annotated
    }
    set pin ""
  }
  lappend written $line
}
set channel [open $lef w]
puts -nonewline $channel [join $written \n]
close $channel
puts "abstract: antenna areas on $annotated of [dict size $pin_areas] signal pins, [llength $unread] unread inputs ([join $unread { }])"
if {$annotated != [dict size $pin_areas]} {
  error "abstract: [expr {[dict size $pin_areas] - $annotated}] signal pins have no antenna area"
}
