# TRIAL METAL-ONLY CHANGE
# One spare of every kind in the plan goes into a real net, and the function stays. The chain takes
# u_csr.qos_normal[0] through the gates of the module beside the CSR, ties each gate's other inputs so that it
# passes the value on or inverts it, then through a buffer of the strip module in the corner channel, and gives
# the result to every functional load of the register. A spare flip-flop samples the result.
set block [ord::get_db_block]
set source_net [find_net {u_csr.qos_normal\[0\]}]
set loads {}
foreach iterm [$source_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
note "trial: [llength $loads] functional loads of [$source_net getName]"

# Cell, input, tie of its other inputs (lo stays on its tie net, hi moves to the module's tiehi), value
set module spare03
set high ${module}_tiehi_0
set stages {
  and2_1_0  A  {B hi}                  same
  or2_1_0   A  {B lo}                  same
  xor2_1_0  A  {B lo}                  same
  mux2_1_0  A0 {A1 lo S lo}            same
  buf_8_0   A  {}                      same
  nand2_1_0 A  {B hi}                  inverted
  a21oi_1_0 A1 {A2 hi B1 lo}           inverted
  nor2_1_0  A  {B lo}                  inverted
  o21ai_1_0 A1 {A2 lo B1 hi}           inverted
  a22oi_1_0 A1 {A2 hi B1 lo B2 lo}     inverted
  xnor2_1_0 A  {B lo}                  inverted
  inv_1_0   A  {}                      inverted
  inv_1_1   A  {}                      inverted
}
set net [$source_net getName]
set count 0
foreach {cell pin ties value} $stages {
  set inst ${module}_$cell
  eco_untie $inst $pin $net
  foreach {tie_pin level} $ties {
    if {$level eq "hi"} {
      eco_tie $inst $tie_pin $high
    }
  }
  set output [expr {[[find_inst $inst] findITerm Y] ne "NULL" ? "Y" : "X"}]
  set net eco_trial_[incr count]
  eco_drive $inst $output $net
}

# The strip module's buffer in the corner channel
eco_untie spare31_buf_2_0 A $net
eco_drive spare31_buf_2_0 X eco_trial_[incr count]
set net eco_trial_$count

foreach load $loads {
  eco_move {*}$load $net
}
eco_untie ${module}_sdfrbp_1_0 D $net
note "trial: [llength $loads] loads moved to $net through [expr {[llength $stages] / 4 + 1}] spares"

# REGISTER
# The module's other flip-flop becomes a copy of a plain CSR register beside it: the same data, reset and
# free-running clock, and half of the register's functional loads.
set module_box [[find_inst ${module}_sdfrbp_1_1] getBBox]
set best ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_csr.*$_DFF_PN0_} $name] || [$inst findITerm RESET_B] eq "NULL"} {
    continue
  }
  set reset [[$inst findITerm RESET_B] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$reset eq "NULL" || [llength [$reset getITerms]] > 7 || [free_port $clock] ne "clk"} {
    continue
  }
  set functional [lmap iterm [$output getITerms] {
    expr {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD" ? $iterm : [continue]}
  }]
  if {[llength $functional] < 2} {
    continue
  }
  set box [$inst getBBox]
  set gap [expr {abs([$box xMin] - [$module_box xMin]) + abs([$box yMin] - [$module_box yMin])}]
  if {$best eq "" || $gap < $best_gap} {
    set best $inst
    set best_gap $gap
  }
}
if {$best eq ""} {
  error "eco: no plain CSR register with a reset net that has room"
}
note "trial: copy of [$best getName], [expr {$best_gap / 1000.0}] um from the module"
set copy ${module}_sdfrbp_1_1
eco_untie $copy D [[[$best findITerm D] getNet] getName]
eco_untie $copy RESET_B [[[$best findITerm RESET_B] getNet] getName]
set copy_output [[[find_inst $copy] findITerm Q] getNet]
set functional [lmap iterm [[[$best findITerm Q] getNet] getITerms] {
  expr {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD" ? $iterm : [continue]}
}]
foreach iterm [lrange $functional 0 [expr {[llength $functional] / 2 - 1}]] {
  eco_move [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$copy_output getName]
}
