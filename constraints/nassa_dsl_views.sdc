# ==============================================================================
# nassa_dsl_views.sdc : top constraints for writing timing views
# ==============================================================================

# Views leave the input drivers out, because the view writer would add the
# clock port's driver into every arc and the chip brings its own drivers
set no_driving_cell 1

source [file join [file dirname [info script]] nassa_dsl_func.sdc]

# Views leave scan_en free, so that they keep the scan arcs that the chip's
# shift mode times
unset_case_analysis [get_ports scan_en]
