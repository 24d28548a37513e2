# Before the tree: clock wires estimated on M5, and SRAM clock pins taken off
# the clock net. The tree builder would put the SRAMs on a macro tree of their
# own, clocked apart from the registers; cts_post.tcl hangs them on the
# register tree instead.

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } { continue }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::report "Clock pins of [llength $::sram_clock_pins] SRAMs held off the tree"
