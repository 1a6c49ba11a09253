# SCAN CHAINS
# The scan flops are cut by x into twice as many strips as chains, each strip
# with an equal count. Chain k runs north through strip 2k and back south
# through strip 2k+1, so it starts and ends by its ports on the south edge.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set strips [expr {2 * $chains}]
set count [llength $flops]
if {$count < $strips} {
  error "scan_stitch: $count scan flops for $chains chains"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set up_first [expr {(2 * $chain) * $count / $strips}]
  set down_first [expr {(2 * $chain + 1) * $count / $strips}]
  set down_last [expr {(2 * $chain + 2) * $count / $strips - 1}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $flops $up_first [expr {$down_first - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $flops $down_first $down_last]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no ports for chain $chain"
  }
  set previous [$scan_in getNet]
  foreach entry $order {
    set flop [lindex $entry 2]
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$flop getName]]} {
        error "scan_stitch: synchronizer stage [$flop getName] is a scan flop"
      }
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low through a port buffer, which now takes the
  # chain's last flop instead.
  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $scan_out disconnect
    $scan_out connect $previous
  }
  puts "scan_stitch: chain $chain has [llength $order] flops, ends on [[lindex $order end 2] getName]"
}
