# A buffer macro input that stays over the macro's 0.595 ns slew limit is
# driven by a gate with no larger size (o21ai_1 behind a slow input), which
# the resizer leaves alone, so a buffer is put at the pin.
proc top_repair_macro_slew {master limit} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] <= $limit} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      # named here, since the command crashes making a name of its own
      set name slew_[$inst getId]_[[$iterm getMTerm] getIndex]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 6.0}]]
      incr added
    }
  }
  puts "repair: $added buffers at $master inputs over $limit ns of slew"
  return $added
}
