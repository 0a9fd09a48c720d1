set block [ord::get_db_block]

# LINE SRAM IN R0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x48_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# BROKEN SCAN LINK
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data ne "NULL"} {
    $data disconnect
    break
  }
}

# CELL OFF THE SUPPLY
foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL" && ![[$inst getMaster] isBlock]} {
    $supply disconnect
    break
  }
}
