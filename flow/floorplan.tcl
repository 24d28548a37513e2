# Core outline from the measured cell area: (cells + SRAMs + taps) / 56%, width 1.4 x height.
# The netlist already holds the scan flops, so their area counts.

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } { break }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# measured areas
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# taps: one every 25 um in each row, plus two end caps per row and per macro cut
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr { [$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu) }]
set utilization [expr { $::env(CORE_TARGET_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_TARGET_ASPECT)
set taps_area 0.0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set core_area [expr { ($cell_area + $macro_area + $taps_area) / $utilization }]
  set core_height [expr { sqrt($core_area / $aspect) }]
  set core_width [expr { $core_height * $aspect }]
  set rows [expr { $core_height / $row_height }]
  set macro_rows [expr { $macro_count * (42.0 + 4.0) / $row_height }]
  set taps [expr { $rows * (2 + ceil($core_width / 25.0)) + 2 * $macro_rows }]
  set taps_area [expr { $taps * $tap_area }]
}

# Snap to sites and rows. The row count is kept at 4 modulo 8, so that the
# north SRAM row, flush with the core's top edge, has its pins on M4 tracks.
set core_width [expr { round($core_width / $site_width) * $site_width }]
set row_count [expr { 8 * round(($core_height / $row_height - 4) / 8.0) + 4 }]
set core_height [expr { $row_count * $row_height }]

# a margin of 8 rows holds the pins
set margin [expr { 8 * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set report [open $::env(REPORTS_DIR)/2_core_size.txt w]
foreach line [list \
  [format "standard cells   %10.1f um2" $cell_area] \
  [format "macros (%2d)      %10.1f um2" $macro_count $macro_area] \
  [format "taps (estimate)  %10.1f um2" $taps_area] \
  [format "target           %10.1f %%" [expr { 100 * $utilization }]] \
  [format "core             %10.3f x %.3f um" $core_width $core_height] \
  [format "die              %10.3f x %.3f um" $die_width $die_height]] {
  puts $report $line
  utl::report $line
}
close $report
