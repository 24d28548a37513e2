# rupert_trg constraints for the timing models: func.sdc or shift.sdc (VIEW_MODE) without the port drive

# write_timing_model adds each input's drive into the arcs from that port,
# and at core_clk the BUFx2 would drive the whole tree and slow every
# clock-to-output arc. The top level drives the ports with its own cells, so
# set_driving_cell is skipped while the mode's file is read.
set view_mode func
if { [info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "" } {
  set view_mode $::env(VIEW_MODE)
}
if { $view_mode ni {func shift} } {
  error "views.sdc: VIEW_MODE is $view_mode, not func or shift"
}

rename set_driving_cell view_set_driving_cell
proc set_driving_cell { args } {}
set view_status [catch { source [file join [file dirname [info script]] $view_mode.sdc] } view_message view_options]
rename set_driving_cell ""
rename view_set_driving_cell set_driving_cell
if { $view_status } {
  return -options $view_options $view_message
}
