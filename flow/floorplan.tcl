# Core and die outline, fixed at RTL freeze (doc/spec/physical.rst, Core
# outline): CORE_WIDTH x CORE_HEIGHT with DIE_MARGIN on every side for the
# pins. The measured areas are reported against the outline, and a core that
# no longer meets the site and row rules stops the floorplan.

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

set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(DIE_MARGIN)

# The width is a whole number of sites, and the row count is 4 modulo 8, so
# that the north SRAM row, flush with the core's top edge, has its pins on M4
# tracks; the margin is a whole number of rows.
set sites [expr { $core_width / $site_width }]
set rows [expr { $core_height / $row_height }]
set margin_rows [expr { $margin / $row_height }]
if { abs($sites - round($sites)) > 1e-6 } {
  utl::error FLW 1 "core width $core_width um is not a whole number of $site_width um sites"
}
if { abs($rows - round($rows)) > 1e-6 || round($rows) % 8 != 4 } {
  utl::error FLW 2 "core height $core_height um is not 4 modulo 8 rows of $row_height um"
}
if { abs($margin_rows - round($margin_rows)) > 1e-6 } {
  utl::error FLW 3 "margin $margin um is not a whole number of rows"
}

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
set macro_rows [expr { $macro_count * (42.0 + 4.0) / $row_height }]
set taps [expr { $rows * (2 + ceil($core_width / 25.0)) + 2 * $macro_rows }]
set taps_area [expr { $taps * $tap_area }]

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set utilization [expr { 100.0 * ($cell_area + $macro_area + $taps_area) / ($core_width * $core_height) }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

set report [open $::env(REPORTS_DIR)/2_core_size.txt w]
foreach line [list \
  [format "standard cells   %10.1f um2" $cell_area] \
  [format "macros (%2d)      %10.1f um2" $macro_count $macro_area] \
  [format "taps (estimate)  %10.1f um2" $taps_area] \
  [format "core             %10.3f x %.3f um (fixed)" $core_width $core_height] \
  [format "die              %10.3f x %.3f um, %.0f um2" $die_width $die_height [expr { $die_width * $die_height }]] \
  [format "utilization      %10.1f %% (target %s %%)" $utilization $::env(CORE_TARGET_UTILIZATION)]] {
  puts $report $line
  utl::report $line
}
close $report
