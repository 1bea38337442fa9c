# ==============================================================================
# keep_seed.tcl : global placement from the present places
# ==============================================================================

# The stock step always restarts every cell from the centre, which undoes the
# unit seeding: drop that flag and start from where the cells stand.
if { [info commands nassa_stock_global_placement] == "" } {
  rename global_placement nassa_stock_global_placement
  proc global_placement { args } {
    set args [lsearch -all -inline -not -exact $args -force_center_initial_place]
    nassa_stock_global_placement -skip_initial_place {*}$args
  }
}
