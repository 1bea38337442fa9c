# ==============================================================================
# eco1_route.tcl : ECO 1's changed nets, routed on M2 to M4 alone
# ==============================================================================
# A scratch session on the patched DEF (the router crashed on such a
# database read as odb). Every net that did not change is made special, with
# its wires as special shapes, so that the router holds it as it stands; the
# changed nets, unrouted, are then the only ones it routes, on M2 to M4.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set eco_dir $::env(NASSA_ECO1_DIR)
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set changed {}
set channel [open $eco_dir/changed_nets.txt]
foreach line [split [read $channel] "\n"] {
  if { $line != "" } {
    lappend changed [lindex $line 0]
  }
}
close $channel

# held nets
set held 0
set shapes_held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0 } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes_held
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco1: $held nets held with $shapes_held shapes, [llength $changed] to route"

set_global_routing_layer_adjustment M2-M4 0.1
set_routing_layers -signal M2-M4
global_route -verbose
set drc_report $eco_dir/drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $drc_report \
  -or_seed $::env(OR_SEED) -verbose 1

set violations 0
if { [file exists $drc_report] } {
  set channel [open $drc_report]
  set violations [llength [lsearch -all [split [read $channel] "\n"] "violation type*"]]
  close $channel
}
puts "eco1: routing violations left: $violations"
if { $violations > 0 } {
  error "eco1: $violations routing violations left, see $drc_report"
}
write_def $eco_dir/routed.def
