source $::env(FLOW_DIR)/common.tcl
load_stage 10_route

# REFERENCE PINS OF THE PORT BUDGETS
# The constraints count each port budget from the clock pin of the register
# whose arrival is nearest the clock's mean arrival (at_mean_arrival, from the
# sign-off command's SDC helper). That register differs by corner. This
# session, one corner and mode, names it for each clock, so that the hand-off
# SDC can name it without the helper, and writes the constraints as the
# timer holds them, which the hand-off SDC must reproduce.
#
# With SDC_FILE set to the hand-off SDC and SDC_CORNER set, the session only
# writes the constraints that it gives.
read_libraries $::env(VIEW)
read_spef $::env(SPEF_FILE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
if {[info exists ::env(SDC_CORNER)]} {
  set ::sdc_corner $::env(SDC_CORNER)
}
read_sdc $::env(SDC_FILE)

if {![info exists ::env(SDC_CORNER)]} {
  set out [open $::env(RESULT_FILE) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrival [at_mean_arrival $name]
    set index [lsearch -exact $arrival -reference_pin]
    if {$index < 0} {
      error "at_mean_arrival $name gave no reference pin: $arrival"
    }
    set pin [lindex $arrival [expr {$index + 1}]]
    puts $out "$::env(MODE) $::env(VIEW) $name [get_full_name $pin]"
  }
  close $out
}
write_sdc -no_timestamp $::env(RESULT_FILE).sdc
