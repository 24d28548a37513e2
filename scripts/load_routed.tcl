# Database, Liberty, parasitics and functional constraints for the project's
# checks. The check sets check_name before it sources this file.

proc check_fail { text } {
  puts "$::check_name FAIL: $text"
  exit 1
}

proc check_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# a setting of the flow (flow/config.mk unless CHECK_CONFIG names another)
proc config_setting { key } {
  set config [check_setting CHECK_CONFIG flow/config.mk]
  if { [catch { open $config } handle] } {
    check_fail "can't read $config"
  }
  set value ""
  foreach line [split [read $handle] "\n"] {
    regexp "^\\s*export\\s+$key\\s*\\??=\\s*(\\S+)" $line -> value
  }
  close $handle
  if { $value eq "" } {
    check_fail "no $key in $config"
  }
  return $value
}

proc load_database {} {
  if { ![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq "" } {
    check_fail "CHECK_ODB is not set"
  }
  set ::database $::env(CHECK_ODB)
  if { ![file readable $::database] } {
    check_fail "no database at $::database"
  }
  if { [catch { read_db $::database } message] } {
    check_fail "can't read $::database: $message"
  }
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    check_fail "$::database holds no block"
  }
  return $block
}

# signal nets with detailed routing, out of all signal nets
proc routed_nets { block } {
  set routed 0
  set total 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } { continue }
    incr total
    if { [$net getWire] != "NULL" } {
      incr routed
    }
  }
  return [list $routed $total]
}

proc read_corner_liberty { corner } {
  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  if { $corner ni {SS TT FF} } {
    check_fail "unknown corner $corner (SS, TT or FF)"
  }
  set files {}
  foreach flavour {L R SL} {
    lappend files \
      asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
  }

  # The SRAM has one typical view, used at both corners.
  lappend files fakeram_256x64.lib

  define_corners $corner
  foreach name $files {
    set path [file join $lib_dir $name]
    if { ![file readable $path] } {
      check_fail "no Liberty file $path"
    }
    if { [catch { read_liberty -corner $corner $path } message] } {
      check_fail "can't read $path: $message"
    }
  }
}

# OpenRCX on a routed database, placement estimate otherwise
proc load_parasitics { block corner } {
  lassign [routed_nets $block] routed total
  if { $routed == 0 } {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    estimate_parasitics -placement
    puts "$::check_name parasitics \[$::database\]: estimate_parasitics -placement with the platform's setRC.tcl (no detailed routing)"
    return
  }

  # The extraction is the same for every corner, so one SPEF per database is
  # kept in the build folder. It is read again only while its record of the
  # database (path, size, time) still matches.
  set spef_dir [check_setting CHECK_BUILD build/checks]
  file mkdir $spef_dir
  set spef [file join $spef_dir "[file rootname [file tail $::database]].spef"]
  set record "[file normalize $::database] [file size $::database] [file mtime $::database]"
  set recorded ""
  if { [file exists $spef] && [file readable $spef.source] } {
    set handle [open $spef.source]
    set recorded [string trim [read $handle]]
    close $handle
  }
  if { $recorded ne $record } {
    set rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
    if { ![file readable $rules] } {
      check_fail "no extraction rules at $rules"
    }
    define_process_corner -ext_model_index 0 X
    if { [catch { extract_parasitics -ext_model_file $rules } message] } {
      check_fail "extraction of $::database failed: $message"
    }

    # written under a name of its own and renamed, so that a parallel check never reads half a file
    set partial "$spef.[pid]"
    write_spef $partial
    file rename -force $partial $spef
    set handle [open $partial.source w]
    puts $handle $record
    close $handle
    file rename -force $partial.source $spef.source
  }
  if { [catch { read_spef -corner $corner $spef } message] } {
    check_fail "can't read $spef: $message"
  }
  puts "$::check_name parasitics \[$::database\]: OpenRCX extraction, $spef ($routed of $total signal nets routed)"
}

proc load_timing { block corner } {
  read_corner_liberty $corner
  load_parasitics $block $corner

  # Sign-off case in func: scan_en held at 0, not left free as in the flow.
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  set ::clock_tree_built 1
  set sdc [check_setting CHECK_SDC constraints/func.sdc]
  if { ![file readable $sdc] } {
    check_fail "no constraints at $sdc"
  }
  if { [catch { read_sdc $sdc } message] } {
    check_fail "can't read $sdc: $message"
  }
  set_propagated_clock [all_clocks]

  # Arrivals everywhere before any pin is asked: a query at a clock pin alone
  # leaves the data arrivals unsearched.
  sta::worst_slack_cmd max
  puts "$::check_name corner \[$::database\]: $corner, $sdc, propagated clocks"
}

# Edge of a register clock pin that launches data (rise or fall): the
# opening edge of a latch, the clocking edge of a flop or an SRAM.
proc active_edge { pin } {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" "Latch En to Q"} } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# arrival of one edge at a pin (ps), late or early; empty where none arrives
proc pin_arrival { pin edge side } {
  set value [get_property $pin arrival_${side}_${edge}]
  if { $value eq "" || ![string is double $value] || abs($value) > 1e9 } {
    return ""
  }
  return $value
}
