# ==============================================================================
# top_spares.tcl : the top's spare clusters, after global placement
# ==============================================================================
# Fifteen clusters (specification, section 13.2): one at the centre of each
# control-region unit's registers in the unit's domain, two for the register
# file, and one at the centre of each column's link registers. Created before
# the chains are stitched, so each flop joins its own clock's chain.

source $::env(NASSA_FLOW_DIR)/spare_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_net [[$block findBTerm scan_en] getNet]

# Port clock of a register, through one clock gate at most
proc spare_clock_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    return ""
  }
  if { [llength [$net getBTerms]] > 0 } {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate_clock [[$iterm getInst] findITerm CLK]
      if { $gate_clock != "NULL" } {
        set source [$gate_clock getNet]
        if { $source != "NULL" && [llength [$source getBTerms]] > 0 } {
          return [[lindex [$source getBTerms] 0] getName]
        }
      }
    }
  }
  return ""
}

# registers by unit and clock
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst findITerm CLK] == "NULL" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^gen_col\\?\[([0-9]+)\\?\]\.u_link\.} $name -> column] } {
    dict lappend registers "col$column clk" $inst
  } elseif { [regexp {^\\?(u_[a-z_]+)\.} $name -> unit] } {
    dict lappend registers "$unit [spare_clock_of $inst]" $inst
  }
}

set plan {
  spare_ahb_regs_a  {u_ahb_regs fabric_clk}  -3
  spare_ahb_regs_b  {u_ahb_regs fabric_clk}   3
  spare_cdc_fabric  {u_cdc fabric_clk}        0
  spare_cdc         {u_cdc clk}               0
  spare_command     {u_command clk}           0
  spare_config      {u_config clk}            0
  spare_credits     {u_credits clk}           0
  spare_reset       {u_reset clk}             0
  spare_sequencer   {u_sequencer clk}         0
}
foreach column [lsort -integer [lmap key [dict keys $registers] {
  expr { [regexp {^col([0-9]+) } $key -> c] ? $c : [continue] }
}]] {
  lappend plan spare_col$column [list col$column clk] 0
}

set clusters 0
foreach {name key shift} $plan {
  if { ![dict exists $registers $key] } {
    error "spare cells: no registers of $key for $name"
  }
  lassign [spare_centre [dict get $registers $key]] x y
  set clock [lindex $key 1]
  set clock_net [[$block findBTerm $clock] getNet]
  spare_cluster $name $x [expr { $y + round($shift * $dbu) }] $clock_net $scan_net
  puts [format "spare cells: %-18s %-22s at (%.1f, %.1f) um" $name $key \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu + $shift }]]
  incr clusters
}
spare_report top $clusters

source $::env(NASSA_FLOW_DIR)/top_scan_stitch.tcl
