# Scan flops in the synthesized netlist, before any stage reads the SDC.
# The platform's scan_replace crashes on asap7, and swapMaster refuses a master
# with more pins, so each flop is recreated under its own name. This runs ahead
# of the first SDC read because the crossing exceptions name these flops, and
# OpenSTA drops an exception's objects when their instances are destroyed.
# SDFH and SDFL equal DFFHQN and DFFLQN with SE low, QN only. Flops with an
# asynchronous reset (the reset synchronizers) have no twin and stay off the chains.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
read_verilog $netlist
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set db [ord::get_db]

# register names as in the RTL: drop the cell-type suffix that Yosys appends
# A net may already carry the register's name (the inverter that rebuilds Q
# from QN drives it). Verilog readers refuse an instance and a net of one
# name, so that net takes a _q suffix.
set renamed 0
set nets_renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] && [$block findInst $register] == "NULL" } {
    set net [$block findNet $register]
    if { $net != "NULL" } {
      if { [$block findNet "${register}_q"] != "NULL" } {
        utl::error FLW 3 "net ${register}_q exists already"
      }
      $net rename "${register}_q"
      incr nets_renamed
    }
    $inst rename $register
    incr renamed
  }
}
utl::report "Register names: $renamed suffixes removed, $nets_renamed nets renamed"

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 1 "scan_en net not found"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size vt] } {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 2 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![string match "SDF*" [$master getName]] } {
    incr kept
  }
}
utl::report "Scan swap: $swapped flops now scan flops, $kept other sequential cells"

# the plain netlist stays beside the scan netlist
file copy -force $netlist $::env(RESULTS_DIR)/1_2_yosys_plain.v
write_verilog $netlist
