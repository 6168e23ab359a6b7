# the new memory release withdraws this shape. every flow step checks the
# files it reads and the design it builds, and stops if anything names it.
set kit_withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist

proc kit_refuse_files {files} {
  global kit_withdrawn
  foreach file $files {
    if {[string match *.gds $file]} {
      continue
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[string first $kit_withdrawn $text] >= 0} {
      error "kit: $file names the withdrawn shape $kit_withdrawn"
    }
  }
}
