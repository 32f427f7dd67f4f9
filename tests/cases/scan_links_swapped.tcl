# ============================================================
# scan_links_swapped.tcl    Two links of scan chain 2 exchanged
# ============================================================

# Sourced on the placed partition before its netlist is written. The
# scan inputs of the 100th and 300th flip-flops of chain 2 trade nets,
# so the chain skips 200 flip-flops, which then shift in a ring.

set block [ord::get_db_block]
set net   [[$block findBTerm "scan_in\[2\]"] getNet]
set chain {}

# Follow the chain through any buffer that repair put on it. A flop's Q
# can also drive functional loads through buffers of their own, so every
# buffer branch is searched for the next scan input (on the routed
# partition, chain 2's 128th flop drives a fanout buffer beside the
# chain's own).
proc next_scan_flop {net depth} {
  if {$depth > 16} { return "" }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set found [next_scan_flop [[$buffer findITerm X] getNet] [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

while {[llength $chain] < 100000} {
  set inst [next_scan_flop $net 0]
  if {$inst eq ""} break
  lappend chain $inst
  set net [[$inst findITerm Q] getNet]
}
if {[llength $chain] <= 300} {
  error "chain 2 holds [llength $chain] flip-flops, too few to swap the 100th and 300th"
}

set first  [[lindex $chain 100] findITerm SCD]
set second [[lindex $chain 300] findITerm SCD]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"
