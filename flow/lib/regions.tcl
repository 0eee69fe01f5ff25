# =============================================================================
# regions.tcl  Placement fences for groups of cells found by query
# =============================================================================

# ------------------------------------------------------------------------------
# Registers whose data pin a port drives straight or through the port's
# buffers, in port order
# ------------------------------------------------------------------------------
proc port_registers {port_names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $port_names {
    foreach net [buffered_nets [[$block findBTerm $name] getNet]] {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
          lappend found [$iterm getInst]
        }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# A fence {llx lly urx ury} in microns that holds these instances and keeps
# every other cell out
# ------------------------------------------------------------------------------
proc fence_instances {name box insts} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap v $box { expr {round($v * $dbu)} }] llx lly urx ury
  odb::dbBox_create $region $llx $lly $urx $ury
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  return [llength $insts]
}
