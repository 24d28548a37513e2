# Read-back of a hand-off netlist, with its SPEF and SDC, in OpenSTA
#   VIEW_CORNER=SS|TT|FF HANDOFF_NETLIST=... [HANDOFF_SPEF=...] [HANDOFF_SDC=...] [HANDOFF_POWER_PORTS="VDD VSS"] sta -no_splash -exit scripts/handoff_read_netlist.tcl

set check_name HANDOFF
source [file join [file dirname [info script]] load_routed.tcl]

proc read_list { path } {
  if { [catch { open $path } handle] } {
    check_fail "can't read $path"
  }
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

set out [check_setting HANDOFF_DIR build/handoff]
set work [check_setting CHECK_BUILD $out/work]
set corner [string toupper [check_setting VIEW_CORNER SS]]
set netlist [check_setting HANDOFF_NETLIST $out/rupert_trg.v]
set spef [check_setting HANDOFF_SPEF ""]
set sdc [check_setting HANDOFF_SDC ""]
foreach view [list $netlist $spef $sdc] {
  if { $view ne "" && (![file readable $view] || [file size $view] == 0) } {
    check_fail "no view at $view"
  }
}

read_corner_liberty $corner

# netlist
if { [catch { read_verilog $netlist } message] } {
  check_fail "can't read $netlist: $message"
}
if { [catch { link_design rupert_trg } message] || !$message } {
  check_fail "can't link rupert_trg from $netlist: $message"
}

set expected [lsort [concat [read_list $work/ports.txt] [check_setting HANDOFF_POWER_PORTS ""]]]
set found {}
foreach port [get_ports *] {
  lappend found [get_full_name $port]
}
set found [lsort $found]
if { $found ne $expected } {
  set missing {}
  foreach port $expected {
    if { $port ni $found } { lappend missing $port }
  }
  check_fail "$netlist has [llength $found] ports, [llength $expected] expected (missing: [lrange $missing 0 9])"
}

# Only fillers, decaps and taps may be left without a Liberty cell.
set physical_only [read_list $work/physical_only.txt]
set linked 0
set unlinked 0
foreach cell [get_cells *] {
  if { [$cell liberty_cell] ne "NULL" } {
    incr linked
  } elseif { [get_property $cell ref_name] in $physical_only } {
    incr unlinked
  } else {
    check_fail "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell at $corner"
  }
}
puts "HANDOFF netlist $netlist at $corner: [llength $found] ports, $linked cells linked, $unlinked fillers, decaps and taps"

# Every driver pin on a net must be annotated. The unannotated drivers that
# remain are outputs on no net (the tree's dummy loads).
if { $spef ne "" } {
  if { [catch { read_spef -corner $corner $spef } message] } {
    check_fail "can't read $spef: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set counts {}
  set listed {}
  set section ""
  foreach line [split $report "\n"] {
    if { [string trim $line] eq "" } {
      continue
    } elseif { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section] } {
      dict set counts $section $count
      dict set listed $section {}
    } elseif { $section ne "" && [regexp {^\s+(\S+)$} $line -> pin] } {
      dict lappend listed $section $pin
    } else {
      check_fail "report_parasitic_annotation: unparsed line '$line'"
    }
  }
  foreach section {unannotated "partially unannotated"} {
    if { ![dict exists $counts $section] } {
      check_fail "report_parasitic_annotation gave no count of $section drivers"
    }
    if { [dict get $counts $section] != [llength [dict get $listed $section]] } {
      check_fail "report_parasitic_annotation counts [dict get $counts $section] $section drivers and lists [llength [dict get $listed $section]]"
    }
  }
  if { [dict get $counts "partially unannotated"] > 0 } {
    check_fail "$spef leaves [dict get $counts {partially unannotated}] drivers partially annotated, such as [lindex [dict get $listed {partially unannotated}] 0]"
  }
  foreach name [dict get $listed unannotated] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      check_fail "report_parasitic_annotation lists $name, which is no pin"
    }
    if { [$pin net] ne "NULL" } {
      check_fail "$spef does not annotate [get_full_name [$pin net]], driven by $name"
    }
  }
  puts "HANDOFF SPEF $spef at $corner: [llength [get_nets *]] nets, every driven one annotated, [dict get $counts unannotated] driver pins on no net"
}

# The clocks, then the worst slack, which at SS must come out as in the
# session that wrote the SDC from the database.
if { $sdc ne "" } {
  # An object the netlist lacks is only a warning to read_sdc, so any line it prints fails the read.
  sta::redirect_string_begin
  set status [catch { read_sdc $sdc } message]
  set report [string trim [sta::redirect_string_end]]
  if { $status } {
    check_fail "can't read $sdc: $message"
  }
  if { $report ne "" } {
    check_fail "read_sdc $sdc: [lindex [split $report "\n"] 0]"
  }
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  if { $clocks ne {core_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} } {
    check_fail "$sdc defines the clocks {$clocks}"
  }
  set slack [format "%.2f %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "HANDOFF SDC $sdc at $corner: clocks $clocks, worst setup and hold slack $slack ps"
  set reference [check_setting HANDOFF_SLACK ""]
  if { $reference ne "" } {
    set expected [read_list $reference]
    foreach value $slack reference_value [split [lindex $expected 0]] side {setup hold} {
      if { abs($value - $reference_value) > 0.05 } {
        check_fail "worst $side slack $value ps from the views, $reference_value ps from the database ($reference)"
      }
    }
  }
}

puts "HANDOFF PASS: $netlist[expr { $spef ne "" ? ", $spef" : "" }][expr { $sdc ne "" ? ", $sdc" : "" }] read at $corner"
exit 0
