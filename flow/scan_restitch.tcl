# After the clock tree, before timing repair: the chains stitched by location
# after global placement are taken apart and stitched again by clock arrival
# (flow/scan_stitch.tcl, ::scan_restitch). The scan_in and scan_out buffers
# stay; the lockup latches, and any buffer left driving nothing, go.
# Shift paths stitched by location ran between leaves up to 50 ps apart, and
# the flow put about 10,000 hold buffers on them (run r07).

set block [ord::get_db_block]

# every SI pin off its net
set cut 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  set scan_input [$inst findITerm SI]
  if { [$scan_input getNet] == "NULL" } {
    utl::error FLW 60 "[$inst getName]/SI is not connected before the restitch"
  }
  $scan_input disconnect
  incr cut
}

# the scan_out buffers lose their old last flop
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if { $buffer == "NULL" } {
    utl::error FLW 61 "no scan_out_buffer_$chain"
  }
  [$buffer findITerm A] disconnect
}

# lockup latches
set latches 0
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } { continue }
  set output [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if { $output != "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
    odb::dbNet_destroy $output
  }
  incr latches
}

# buffers that now drive nothing (placement repair on a shift net), repeated
# until none is left
set swept 0
for { set pass 0 } { $pass < 16 } { incr pass } {
  set dead {}
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
    if { [string match scan_*_buffer_* [$inst getName]] } { continue }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0) } {
      lappend dead $inst
    }
  }
  if { ![llength $dead] } { break }
  foreach inst $dead {
    set nets [list [[$inst findITerm Y] getNet] [[$inst findITerm A] getNet]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    incr swept
  }
}
utl::report "Scan restitch: $cut SI pins, $latches lockup latches and $swept idle buffers taken off"

set ::scan_restitch 1
source $::env(FLOW_DIR)/scan_stitch.tcl
set ::scan_restitch 0
