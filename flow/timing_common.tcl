# ==============================================================================
# timing_common.tcl : procedures shared by the timing scripts
# ==============================================================================

# Loads of the net that a pin drives, ports included
proc load_count { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } {
    return 0
  }
  set driver [get_full_name $pin]
  set count [llength [get_ports -quiet -of_objects $net]]
  foreach other [get_pins -quiet -of_objects $net] {
    if { [get_full_name $other] != $driver } {
      incr count
    }
  }
  return $count
}
