# PIN ACCESS TRIAL
# The placed top keeps every instance, but only the nets on the pins of the near R270 bank
# stay, so that the router reaches each of its pins from the corner and from the far bank.
read_db $::env(STAGE).odb
set block [ord::get_db_block]

set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stq_bank" && [$inst getOrient] eq "R270"} {
    if {$bank eq "" || [[$inst getBBox] yMin] < [[$bank getBBox] yMin]} {
      set bank $inst
    }
  }
}
puts "pin access trial on [$bank getName] ([$bank getOrient])"

set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set on_bank 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $bank} {
      set on_bank 1
      break
    }
  }
  if {$on_bank} {
    incr kept
  } else {
    odb::dbNet_destroy $net
  }
}
puts "pin access trial: $kept nets on the bank"

# ROUTE
source $::env(LAYERS_TCL)
global_route -congestion_report_file $::env(TRIAL_DIR)/congestion.rpt
detailed_route -output_drc $::env(TRIAL_DIR)/drc.rpt -verbose 1
write_def $::env(TRIAL_DIR)/pin_access_trial.def
