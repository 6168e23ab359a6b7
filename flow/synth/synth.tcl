yosys -import
source flow/kit/guard.tcl

set top $::env(SYNTH_TOP)
set files $::env(SYNTH_FILES)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# slow corner only
set kit build/kit
set cell_lib $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
kit_refuse_files [list {*}$files $cell_lib {*}$macro_libs]
set liberty_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}

# clock gates and tie cells come from the rtl and hilomap, never from abc
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_tie*
              sg13g2_ebufn* sg13g2_einvn*} {
  lappend dont_use -dont_use $cell
}

# cells and macros as blackboxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs

# elaborate
# modules named in SYNTH_KEEP stay whole through abc, so that abc cannot
# rebuild the nets that they carry from the logic on either side. the
# reader then keeps the hierarchy, which the first flatten removes elsewhere.
set keep [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : {}}]
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
if {[llength $keep] > 0} {
  lappend slang_args --keep-hierarchy
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top
foreach module $keep {
  setattr -mod -set keep_hierarchy 1 ${module}*
}

if {[string trim [tee -q -s result.string select -list t:$kit_withdrawn]] ne ""} {
  error "kit: $top instantiates the withdrawn shape $kit_withdrawn"
}

# generic synthesis, flat below the top. Booth multipliers and Kogge-Stone
# carry chains in place of the default ripple ones, because the stack pop
# test (two 16 x 8 multiplies and a compare) must settle in one cycle.
synth -top $top -flatten -booth -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -purge

# registers keep their rtl names
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $cell_lib {*}$dont_use
opt

# delay-oriented mapping without abc's buffering
abc -script flow/synth/abc_delay.script -liberty $cell_lib {*}$dont_use -constr flow/synth/abc.constr

foreach module $keep {
  setattr -mod -unset keep_hierarchy ${module}*
}
if {[llength $keep] > 0} {
  flatten
}
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
