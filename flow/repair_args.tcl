# ==============================================================================
# repair_args.tcl : options of the placer's timing repair, from the tool setup
# ==============================================================================

# The tool setup names them (tools/, NASSA_HOLD_ARGS and NASSA_FIXED_ARGS):
# hold keeps nothing in hand beyond the hold margin at ends that meet it,
# fixed moves no cell that stands. An empty or unset variable adds nothing.
proc nassa_repair_args { args } {
  set options {}
  foreach kind $args {
    set name NASSA_[string toupper $kind]_ARGS
    if { [info exists ::env($name)] } {
      lappend options {*}$::env($name)
    }
  }
  return $options
}
