# Before global placement: template_compare reads the four template SRAMs of
# the north row every cycle, so its registers, and the gates that connect
# only to them, are held in a region just south of those SRAMs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sourced again ahead of the resizer, it takes the region away: the repair
# buffers that follow join no group, and detailed placement could not legalize
# 16 of them around the region (DPL-0036, run r10), so the region steers
# global placement only.
set region [$block findRegion compare_region]
if { $region != "NULL" } {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::report "Compare region released after global placement"
  return
}

# the template SRAMs and the band below them
set row_west ""
set row_east ""
set row_south ""
foreach inst [$block getInsts] {
  if { ![string match *u_template_ram* [$inst getName]] || ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  if { $row_west eq "" || [$box xMin] < $row_west } { set row_west [$box xMin] }
  if { $row_east eq "" || [$box xMax] > $row_east } { set row_east [$box xMax] }
  if { $row_south eq "" || [$box yMin] < $row_south } { set row_south [$box yMin] }
}
if { $row_west eq "" } {
  utl::error FLW 70 "no template SRAMs found"
}

# members: the compare's registers, then every gate whose register
# neighbours, through gates, all belong to the compare
proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] || [$master isBlock] }]
}
set members [dict create]
foreach inst [$block getInsts] {
  if { [string match u_template_compare.* [$inst getName]] } {
    dict set members [$inst getName] $inst
  }
}
set registers [dict size $members]
for { set pass 0 } { $pass < $::env(COMPARE_REGION_DEPTH) } { incr pass } {
  set added {}
  foreach inst [$block getInsts] {
    if { [dict exists $members [$inst getName]] || [is_register $inst] } { continue }
    if { [[$inst getMaster] getType] ne "CORE" } { continue }
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      set terms [$net getITerms]
      if { [llength $terms] > 32 } { continue }
      foreach other $terms {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } { continue }
        if { [dict exists $members [$neighbour getName]] } {
          incr inside
        } elseif { [is_register $neighbour] } {
          incr outside
        }
      }
    }
    if { $inside > 0 && $outside == 0 } {
      lappend added $inst
    }
  }
  foreach inst $added {
    dict set members [$inst getName] $inst
  }
  if { ![llength $added] } { break }
}

# the region: as wide as the row, deep enough for the members at the
# placement density, below the SRAM halo
set area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr { $area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
}
set width [expr { ($row_east - $row_west) / double($dbu) }]
set depth [expr { $area / $::env(COMPARE_REGION_DENSITY) / $width }]
set top [expr { $row_south - 2 * $dbu }]
set bottom [expr { $top - round($depth * $dbu) }]
set region [odb::dbRegion_create $block compare_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $row_west $bottom $row_east $top
set group [odb::dbGroup_create $region compare_group]
dict for {name inst} $members {
  $group addInst $inst
}
utl::report [format "Compare region %.1f x %.1f um below the template SRAMs: %d registers and %d gates, %.0f um2" \
  $width $depth $registers [expr { [dict size $members] - $registers }] $area]
