# SLVT SHARE
# Setup repair swaps cells to SLVT wherever that gains, which took the routed
# slice to 33% SLVT against the 28% allowed. Cells whose paths have room go
# back to LVT, the most slack first, in rounds of falling thresholds. The
# flavours share footprints and pins, so no wire changes. A round that
# takes the worst setup slack below its start is undone, and the rounds
# stop once the share is under the limit.
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach pattern $::env(VT_SHARE_SKIP) {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc slvt_count {} {
  set counted 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    incr counted
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $slvt $counted]
}

# Worst setup slack over a cell's outputs, in ps.
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set db [ord::get_db]
set limit $::env(VT_SHARE_LIMIT)
set start_wns [worst_slack -max]
set report [open $stage_dir/vt_share.rpt w]
lassign [slvt_count] slvt counted
puts $report [format "start: SLVT %d of %d cells (%.1f%%), worst setup slack %.1f ps" \
  $slvt $counted [expr {100.0 * $slvt / $counted}] $start_wns]

foreach threshold $::env(VT_SHARE_THRESHOLDS) {
  if {100.0 * $slvt / $counted <= $limit} {
    break
  }
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || ![logic_cell $inst]} {
      continue
    }
    if {[cell_slack $inst] < $threshold} {
      continue
    }
    set slower [$db findMaster [regsub {_SL$} $name _L]]
    if {$slower eq "NULL"} {
      continue
    }
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $slower
  }
  set wns [worst_slack -max]
  if {$wns < min($start_wns, 0.0) || ($start_wns >= 0.0 && $wns < 0.0)} {
    foreach entry $swapped {
      [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    puts $report [format "threshold %s ps: %d cells, worst setup slack %.1f ps, undone" $threshold [llength $swapped] $wns]
    break
  }
  lassign [slvt_count] slvt counted
  puts $report [format "threshold %s ps: %d cells to LVT, SLVT %.1f%%, worst setup slack %.1f ps" \
    $threshold [llength $swapped] [expr {100.0 * $slvt / $counted}] $wns]
}
lassign [slvt_count] slvt counted
puts $report [format "end: SLVT %d of %d cells (%.1f%%), worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $slvt $counted [expr {100.0 * $slvt / $counted}] [worst_slack -max] [worst_slack -min]]
close $report
