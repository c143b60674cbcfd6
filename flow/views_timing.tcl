# Block timing view at one corner

set repo [file normalize [file join [file dirname [info script]] ..]]
foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_MODE VIEWS_SDC VIEWS_LIB_FILES VIEWS_PARASITICS VIEWS_LIBERTY VIEWS_SCRATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set tag "views $mode $corner"

# Each view is written in a session with its own corner alone, because with
# both loaded the fast view takes the slow clock-to-output.
set libraries $::env(VIEWS_LIB_FILES)
set database $::env(VIEWS_ODB)
set parasitics $::env(VIEWS_PARASITICS)
set sdc $::env(VIEWS_SDC)
set scratch $::env(VIEWS_SCRATCH)
source $repo/flow/views_session.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# write the abstract
set start [clock seconds]
write_timing_model -library_name dsctx_${mode}_$corner -cell_name dsctx $::env(VIEWS_LIBERTY)
puts "$tag: wrote $::env(VIEWS_LIBERTY) in [expr {[clock seconds] - $start}] s"
