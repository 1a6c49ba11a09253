# SCAN CHAINS
# Bits 4s to 4s+3 pass through slice s. The top's clk flops are cut by x into
# as many groups as they have chains, and the pclk flops make one chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {10.0 * $dbu}]

# Returns the net of a port, made and joined if the netlist left the port
# open.
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_chains: no port $name"
  }
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "${name}_net"]
  }
  return [$port getNet]
}

# Removes a net that nothing reads any more, with the cells that only drove
# it: the tie cells and port buffers of the RTL's constant scan outputs.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    lappend drivers $pin
  }
  set feeding {}
  foreach pin $drivers {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      return
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend feeding [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach other [lsort -unique $feeding] {
    remove_unread $other
  }
}

# Moves an output port onto the given net.
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unread $old
  }
  $port connect $net
}

# Follows a clock pin back through buffers, inverters and clock gates to its
# port. A clock gate is followed through its clock input.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[$driver findITerm CLK] ne "NULL"} {
      set inputs [list [$driver findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# SLICE CHAINS
set slice_chains $::env(SLICE_SCAN_CHAINS)
set index 0
foreach name $::env(SLICE_INSTANCES) {
  set slice [$block findInst $name]
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set bit [expr {$index * $slice_chains + $chain}]
    set scan_in [$slice findITerm "scan_in\[$chain\]"]
    set scan_out [$slice findITerm "scan_out\[$chain\]"]
    if {[$scan_in getNet] ne "NULL"} {
      set tie [$scan_in getNet]
      $scan_in disconnect
      remove_unread $tie
    }
    $scan_in connect [port_net "scan_in\[$bit\]"]
    if {[$scan_out getNet] eq "NULL"} {
      $scan_out connect [odb::dbNet_create $block "${name}_scan_out_$chain"]
    }
    drive_port "scan_out\[$bit\]" [$scan_out getNet]
  }
  incr index
}

# TOP FLOPS BY CLOCK
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      error "scan_chains: synchronizer stage [$inst getName] is a scan flop"
    }
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan_chains: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Orders flops in columns, away from the given x first, up the even columns
# and down the odd ones.
proc snake {entries column_width start} {
  set columns {}
  foreach entry $entries {
    dict lappend columns [expr {int([lindex $entry 0] / $column_width)}] $entry
  }
  set distance {}
  foreach column [dict keys $columns] {
    lappend distance [list $column [expr {abs(($column + 0.5) * $column_width - $start)}]]
  }
  set order {}
  set up 1
  foreach column [lsort -real -index 1 $distance] {
    set direction [expr {$up ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $columns [lindex $column 0]]]
    set up [expr {!$up}]
  }
  return $order
}

# A chain goes out from its ports through the lower half of its flops and
# comes back through the upper half, so both ends lie near the south pins.
proc fold {entries column_width bit} {
  set box [[lindex [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set by_height [lsort -integer -index 1 $entries]
  set half [expr {[llength $by_height] / 2}]
  set out [snake [lrange $by_height 0 [expr {$half - 1}]] $column_width $port_x]
  set back [snake [lrange $by_height $half end] $column_width $port_x]
  return [concat $out [lreverse $back]]
}

set chains {}
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
set core_bits $::env(CORE_SCAN_CHAINS)
set count [llength $core_flops]
for {set group 0} {$group < [llength $core_bits]} {incr group} {
  set first [expr {$group * $count / [llength $core_bits]}]
  set last [expr {($group + 1) * $count / [llength $core_bits] - 1}]
  set bit [lindex $core_bits $group]
  lappend chains $bit [fold [lrange $core_flops $first $last] $column_width $bit]
}
set bit $::env(APB_SCAN_CHAIN)
lappend chains $bit [fold [dict get $flops pclk] $column_width $bit]

foreach {bit order} $chains {
  if {![llength $order]} {
    error "scan_chains: chain $bit has no flops"
  }
  set previous [port_net "scan_in\[$bit\]"]
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  drive_port "scan_out\[$bit\]" $previous
  puts "scan_chains: chain $bit has [llength $order] flops, ends on [[lindex $order end 2] getName]"
}
