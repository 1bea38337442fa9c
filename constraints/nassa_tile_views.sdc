# ==============================================================================
# nassa_tile_views.sdc : tile constraints for writing timing views
# ==============================================================================

# Views leave the input drivers out, because the view writer would add the
# clock port's driver into every arc and the top brings its own drivers
set no_driving_cell 1

source [file join [file dirname [info script]] nassa_tile_func.sdc]

# Views leave scan_en free, so that they keep the scan arcs that the top's
# shift mode times. The top's own case analysis holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]
