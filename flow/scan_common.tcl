# ==============================================================================
# scan_common.tcl : net helpers shared by both scan stitch scripts
# ==============================================================================

# Cells left without a reader after rewiring a scan port are removed.
proc nassa_sweep { insts } {
  while { [llength $insts] > 0 } {
    set next {}
    foreach inst $insts {
      if { [catch { $inst getName }] } {
        continue
      }
      set used 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$iterm isSpecial] } {
          continue
        }
        if { [$iterm isOutputSignal] } {
          if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
            set used 1
          }
        } elseif { [$iterm isInputSignal] } {
          lappend inputs $net
        }
      }
      if { $used || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
        continue
      }
      foreach net $inputs {
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] && [$iterm getInst] != $inst } {
            lappend next [$iterm getInst]
          }
        }
      }
      odb::dbInst_destroy $inst
    }
    set insts [lsort -unique $next]
  }
}

proc nassa_output_net { inst name } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}
