# Liberty timing model of the routed block in one mode at one corner
#   CHECK_ODB=... CHECK_BUILD=build/handoff/work VIEW_MODE=func|shift VIEW_CORNER=SS|TT|FF openroad -threads 1 -no_init -exit scripts/handoff_model.tcl

set check_name HANDOFF
source [file join [file dirname [info script]] load_routed.tcl]

set out [check_setting HANDOFF_DIR build/handoff]
set mode [check_setting VIEW_MODE func]
set corner [string toupper [check_setting VIEW_CORNER SS]]
set name rupert_trg_${mode}_[string tolower $corner]
set model $out/$name.lib
file delete $model

# One corner per session: with several loaded, the model's clock-to-output
# arcs are the slowest corner's at every corner, so hold at the top level
# looks safe when it is not.
set block [load_database]
set ::env(VIEW_MODE) $mode
set ::env(CHECK_SDC) constraints/views.sdc
load_timing $block $corner

write_timing_model -library_name $name -cell_name rupert_trg $model
if { ![file exists $model] || [file size $model] == 0 } {
  check_fail "$model was not written"
}
puts "HANDOFF PASS: $model, $mode at $corner from $database"
exit 0
