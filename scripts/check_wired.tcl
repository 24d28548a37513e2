# Every signal net with two or more pins has detailed wiring
#   CHECK_ODB=... openroad -threads 1 -no_init -exit scripts/check_wired.tcl
# flow/eco.tcl sources it on its own database, with ::wired_block set.

# signal nets with two or more pins
proc wired_candidates { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } { continue }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
    lappend nets $net
  }
  return $nets
}

# those of them without detailed wiring
proc unwired_nets { block } {
  set open {}
  foreach net [wired_candidates $block] {
    if { [$net getWire] == "NULL" } {
      lappend open $net
    }
  }
  return $open
}

proc check_wired { block } {
  set count [llength [wired_candidates $block]]
  set open {}
  foreach net [unwired_nets $block] {
    lappend open [$net getName]
  }
  if { [llength $open] > 0 } {
    puts "WIRED FAIL: [llength $open] of $count signal nets have no wiring: [lrange $open 0 9]"
    return 0
  }
  puts "WIRED PASS: all $count signal nets with two or more pins have wiring"
  return 1
}

if { ![info exists ::wired_block] } {
  if { ![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)] } {
    puts "WIRED FAIL: no database in CHECK_ODB"
    exit 1
  }
  read_db $::env(CHECK_ODB)
  if { ![check_wired [ord::get_db_block]] } {
    exit 1
  }
}
