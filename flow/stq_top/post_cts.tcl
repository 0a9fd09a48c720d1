source [file join [file dirname [info script]] .. spares clock_join.tcl]

# The spare flip-flops are held again before any repair.
set ::spare_flops_held 1
source [file join [file dirname [info script]] .. spares flops.tcl]

# CLOCK PORT FANOUT
# The tree builder can hang the leaf buffers of a small clock straight on its port, more than the kit's fanout
# limit of 8 (hclk drove nine in one build). Such a port then drives two buffers, each taking the half of the
# leaves on its side.
set block [ord::get_db_block]
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set index 0
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set iterm [lindex $load 1]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
      -buffer_name ${port}_split_$index -net_name ${port}_split_$index
    incr index
  }
  puts "clock port $port: [llength $loads] loads split over two buffers"
}

# TIMING REPAIR ON THE BUILT TREE
# The port delays count from the mean clock arrival, which the constraints take from the tree
# only once it is built, so they are read again before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
