# Every scan flop's SE pin is driven from the scan_en port through buffers
# and inverters only, with an even number of inverters on the way, so that
# SE is 0 wherever scan_en is 0. The Liberty function of every SDFH and SDFL
# cell is then the D flop's, whatever SI carries, and holding SI at 0 beside
# scan_en = 0 changes no register's next state (the [[inserted]] hold of the
# sign-off configuration).
#   CHECK_ODB=build/flow_eco12/results/6_final.odb openroad -threads 1 -no_init -exit scripts/scan_enable_check.tcl
# SCAN_ENABLE_FAULT=other_net reconnects one scan flop's SE pin to the net of
# its D pin in memory before the trace, to show the check failing.

set check_name SCAN_ENABLE
source [file join [file dirname [info script]] load_routed.tcl]

set block [load_database]
set port_name [check_setting SCAN_ENABLE_PORT scan_en]

set port [$block findBTerm $port_name]
if { $port == "NULL" } {
  check_fail "no port $port_name in $database"
}
set port_net [$port getNet]
if { $port_net == "NULL" } {
  check_fail "port $port_name drives no net"
}

# cells that may stand between the port and an SE pin: buffers, delay
# buffers and inverters of the platform (input A, output Y)
proc pass_kind { master_name } {
  if { [regexp {^(BUFx[0-9a-z]+|HB[1-4]xp67)_ASAP7_75t_(L|R|SL)$} $master_name] } {
    return buffer
  }
  if { [regexp {^INVx[0-9a-z]+_ASAP7_75t_(L|R|SL)$} $master_name] } {
    return inverter
  }
  return ""
}

# the driver of a net: the port, or a cell's output pin; an error text otherwise
proc net_driver { net } {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {INPUT INOUT} } {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [list iterm $iterm]
    }
  }
  if { [llength $drivers] != 1 } {
    return [list error "[llength $drivers] drivers"]
  }
  return [lindex $drivers 0]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}
if { [llength $scan_flops] == 0 } {
  check_fail "no scan flop (SDFH or SDFL) in $database"
}

if { [check_setting SCAN_ENABLE_FAULT ""] eq "other_net" } {
  set victim [lindex $scan_flops 0]
  set d_net [[$victim findITerm D] getNet]
  set se [$victim findITerm SE]
  $se disconnect
  $se connect $d_net
  puts "$check_name fault: SE of [$victim getName] reconnected to [$d_net getName]"
}

# Each net is traced back once: its depth in inverters and the cells on the
# way are kept, so that a tree of thousands of pins takes one pass.
set traced [dict create]
set tree_cells [dict create]
set misses {}
proc trace_net { net } {
  global traced tree_cells port_name
  set name [$net getName]
  if { [dict exists $traced $name] } {
    return [dict get $traced $name]
  }
  lassign [net_driver $net] kind driver
  if { $kind eq "error" } {
    set result [list miss "net $name has $driver"]
  } elseif { $kind eq "port" } {
    if { $driver eq $port_name } {
      set result [list ok 0 0]
    } else {
      set result [list miss "net $name comes from port $driver"]
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pass [pass_kind $master]
    set input [$inst findITerm A]
    if { $pass eq "" || [$driver getMTerm] ne [[$inst getMaster] findMTerm Y] } {
      set result [list miss "net $name is driven by [$inst getName] ($master), neither buffer nor inverter"]
    } elseif { $input == "NULL" || [$input getNet] == "NULL" } {
      set result [list miss "[$inst getName] ($master) has no net on A"]
    } else {
      set upstream [trace_net [$input getNet]]
      if { [lindex $upstream 0] ne "ok" } {
        set result $upstream
      } else {
        lassign $upstream -> inversions depth
        if { $pass eq "inverter" } { incr inversions }
        set result [list ok $inversions [expr { $depth + 1 }]]
        dict set tree_cells [$inst getName] $master
      }
    }
  }
  dict set traced $name $result
  return $result
}

set max_depth 0
set pins 0
foreach inst $scan_flops {
  set se [$inst findITerm SE]
  set net [$se getNet]
  if { $net == "NULL" } {
    lappend misses "[$inst getName]/SE is unconnected"
    continue
  }
  set result [trace_net $net]
  if { [lindex $result 0] ne "ok" } {
    lappend misses "[$inst getName]/SE: [lindex $result 1]"
    continue
  }
  lassign $result -> inversions depth
  if { $inversions % 2 } {
    lappend misses "[$inst getName]/SE: $inversions inverters from $port_name, so SE is 1 when $port_name is 0"
    continue
  }
  incr pins
  if { $depth > $max_depth } { set max_depth $depth }
}

set masters [dict create]
dict for {name master} $tree_cells {
  dict incr masters $master
}
set cell_list {}
foreach master [lsort [dict keys $masters]] {
  lappend cell_list "[dict get $masters $master] $master"
}
puts [format "%s \[%s\]: %d scan flops; %d SE pins reached from port %s; %d cells on the way, at most %d deep: %s" \
  $check_name $database [llength $scan_flops] $pins $port_name [dict size $tree_cells] $max_depth [join $cell_list ", "]]

if { [llength $misses] > 0 } {
  foreach miss [lrange $misses 0 19] {
    puts "$check_name miss: $miss"
  }
  check_fail "[llength $misses] of [llength $scan_flops] SE pins are not driven from $port_name through buffers and an even number of inverters"
}
puts "$check_name PASS: all [llength $scan_flops] SE pins follow $port_name through buffers and inverters ([dict size $tree_cells] cells, at most $max_depth deep, even inversions), $database"
