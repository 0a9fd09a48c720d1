# TRIAL METAL-ONLY CHANGE
# One spare of every kind in the plan goes into a real net, and the function stays. The chain takes
# u_csr.qos_normal[0] through the gates of the module beside the CSR, ties each gate's other inputs so that it
# passes the value on or inverts it, then through a buffer of the strip module in the corner channel, and gives
# the result to every functional load of the register. A spare flip-flop samples the result.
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
