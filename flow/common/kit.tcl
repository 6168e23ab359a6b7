source [file join [file dirname [info script]] .. kit guard.tcl]

set kit build/kit
set kit_tech_lef $kit/lef/sg13g2_tech.lef
set kit_cell_lef $kit/lef/sg13g2_stdcell.lef
set kit_corners {slow fast}
set kit_cell_lib(slow) $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_cell_lib(fast) $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit_macro_corner(slow) slow_1p08V_125C
set kit_macro_corner(fast) fast_1p32V_m55C

proc kit_macro_lef {macro} {
  global kit
  return $kit/lef/$macro.lef
}

proc kit_macro_lib {macro corner} {
  global kit kit_macro_corner
  return $kit/lib/${macro}_$kit_macro_corner($corner).lib
}

# lef and liberty for the stdcells and the named macros, slow and fast corners
proc kit_read {macros {extra_lefs {}} {extra_libs {}}} {
  global kit_tech_lef kit_cell_lef

  set lefs [list $kit_tech_lef $kit_cell_lef]
  foreach macro $macros {
    lappend lefs [kit_macro_lef $macro]
  }
  lappend lefs {*}$extra_lefs
  kit_refuse_files $lefs
  foreach lef $lefs {
    read_lef $lef
  }

  kit_read_liberty $macros $extra_libs
}

# extra_libs is a list of corner and file pairs
proc kit_read_liberty {macros {extra_libs {}}} {
  global kit_corners kit_cell_lib

  define_corners {*}$kit_corners
  foreach corner $kit_corners {
    set libs [list $kit_cell_lib($corner)]
    foreach macro $macros {
      lappend libs [kit_macro_lib $macro $corner]
    }
    foreach {lib_corner lib} $extra_libs {
      if {$lib_corner eq $corner} {
        lappend libs $lib
      }
    }
    kit_refuse_files $libs
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# a linked design must not instantiate the withdrawn shape
proc kit_refuse_design {} {
  global kit_withdrawn
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $kit_withdrawn} {
      error "kit: instance [$inst getName] asks for the withdrawn shape $kit_withdrawn"
    }
  }
}
