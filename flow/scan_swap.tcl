# ==============================================================================
# scan_swap.tcl : replace flops by scan flops
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if { $scan_master == "NULL" } {
      utl::error FLW 901 "no scan twin for $master"
    }
    # The scan flop has more pins, so swapMaster refuses it: rebuild the
    # instance under its own name and keep its unit region.
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if { $net != "NULL" } {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    if { $group != "NULL" } {
      $group addInst $inst
    }
    incr swapped
  } elseif { [string match DFF* $master] } {
    # Only the QN flops have a scan twin with the same output.
    utl::error FLW 902 "[$inst getName]: $master has no scan twin"
  }
}
puts "scan swap: $swapped flops"
