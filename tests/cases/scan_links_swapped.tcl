# ============================================================
# scan_links_swapped.tcl    Two links of scan chain 2 exchanged
# ============================================================

# Sourced on the placed partition before its netlist is written. The
# scan inputs of the 100th and 300th flip-flops of chain 2 trade nets,
# so the chain skips 200 flip-flops, which then shift in a ring.

set block [ord::get_db_block]
set net   [[$block findBTerm "scan_in\[2\]"] getNet]
set chain {}

# follow the chain through any buffer that repair put on it
while {[llength $chain] < 100000} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      set next [list flop $inst]
      break
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set next [list buffer $inst]
    }
  }
  if {$next eq ""} break
  lassign $next kind inst
  if {$kind eq "flop"} {
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
  } else {
    set net [[$inst findITerm X] getNet]
  }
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
