read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# with SCAN_CUT set, the first flop fed by another flop's Q loses its scan
# input, to show that a broken chain fails. the database on disk is untouched.
if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT)} {
  set cut ""
  foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$scd getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "Q"} {
        set cut $inst
      }
    }
    if {$cut ne ""} {
      break
    }
  }
  if {$cut eq ""} {
    error "scan: no chain link to cut"
  }
  [$cut findITerm SCD] disconnect
  puts "scan: cut the scan input of [$cut getName]"
}

write_verilog $::env(SCAN_NETLIST)
