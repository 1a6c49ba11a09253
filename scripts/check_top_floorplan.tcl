set failures 0
set checks 0

proc verdict {ok item detail} {
  incr ::checks
  if {$ok} {
    puts "pass: $item ($detail)"
  } else {
    incr ::failures
    puts "FAIL: $item ($detail)"
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Returns the number of a metal layer (M7 gives 7).
proc metal {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

# Returns the scan loads that a net reaches through buffers and inverters:
# scan inputs of flops and slices, and scan output ports. Functional loads of
# the same net are passed over.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      set pin_name [[$pin getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin_name]} {
          lappend found [list block [$inst getName] $pin_name]
        }
      } elseif {$pin_name eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Returns the clock port that drives a flop, through buffers, inverters and
# clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set driver [$pin getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set next [$input getNet]
        }
      }
      if {[$driver findITerm CLK] ne "NULL"} {
        set next [[$driver findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return ""
}

if {[catch {
  # LAYOUT
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  # The placed layout by default; a later stage's DEF can be given instead.
  set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(PLACE_DIR)/place.def"}]
  if {![file readable $def]} {
    error "cannot read $def"
  }
  read_def $def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts [format "die: %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]

  # SLICES
  # One row, west to east in instance order, every slice in the same
  # orientation with its south edge on one line above the spine.
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE)} {
      lappend slices [$inst getName]
    }
  }
  verdict [expr {[lsort -dictionary $slices] eq $::env(SLICE_INSTANCES)}] "slice instances" \
    "[llength $slices] of $::env(SLICE)"
  set previous ""
  foreach name $::env(SLICE_INSTANCES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict 0 "slice $name" "missing"
      continue
    }
    set box [$inst getBBox]
    puts [format "slice %s: %.3f %.3f to %.3f %.3f, %s" $name [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "slice $name fixed" [$inst getPlacementStatus]
    verdict [expr {[$inst getOrient] eq "R0"}] "slice $name orientation" [$inst getOrient]
    verdict [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] \
      && [$box yMax] <= [$die yMax]}] "slice $name inside the die" ""
    if {$previous ne ""} {
      set west [$previous getBBox]
      set channel [microns [expr {[$box xMin] - [$west xMax]}]]
      verdict [expr {$channel > 0 && $channel <= 10.0}] "channel west of $name" [format "%.3f um, limit 10 um" $channel]
      verdict [expr {[$box yMin] == [$west yMin]}] "south edge of $name" [format "%.3f um" [microns [$box yMin]]]
    }
    set previous $inst
  }

  # The spine is the band of rows under the strip. The die leaves the margins
  # of the settings around the strip, give or take a micron of rounding.
  set first [[$block findInst [lindex $::env(SLICE_INSTANCES) 0]] getBBox]
  set last [[$block findInst [lindex $::env(SLICE_INSTANCES) end]] getBBox]
  set strip_bottom [$first yMin]
  set spine_rows 0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $strip_bottom} {
      incr spine_rows
    }
  }
  set spine [microns [expr {$strip_bottom - [$die yMin]}]]
  verdict [expr {$spine_rows > 0 && $spine >= $::env(SPINE_HEIGHT) && $spine <= $::env(SPINE_HEIGHT) + 2.0}] \
    "spine under the strip" [format "%d rows, %.3f um, setting %.1f um" $spine_rows $spine $::env(SPINE_HEIGHT)]
  set west [microns [expr {[$first xMin] - [$die xMin]}]]
  set east [microns [expr {[$die xMax] - [$last xMax]}]]
  verdict [expr {abs($west - $east) <= 1.0 && max($west, $east) <= $::env(STRIP_END_MARGIN) + 1.0}] \
    "strip ends" [format "west %.3f um, east %.3f um, setting %.1f um" $west $east $::env(STRIP_END_MARGIN)]
  set north [microns [expr {[$die yMax] - [$first yMax]}]]
  verdict [expr {$north >= 0 && $north <= $::env(NORTH_MARGIN) + 1.0}] "north margin" \
    [format "%.3f um, setting %.1f um" $north $::env(NORTH_MARGIN)]

  # KEEP-OUTS
  set halo [expr {round($::env(SLICE_HALO) * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach name $::env(SLICE_INSTANCES) {
      set slice [[$block findInst $name] getBBox]
      if {[$box xMax] > [$slice xMin] - $halo && [$box xMin] < [$slice xMax] + $halo \
        && [$box yMax] > [$slice yMin] - $halo && [$box yMin] < [$slice yMax] + $halo} {
        incr intruders
      }
    }
  }
  verdict [expr {$intruders == 0}] "cells outside the slice halo" "$intruders inside"

  # PINS
  # Ingress on the west edge, egress on the east, APB on the north and the
  # rest on the south, each on the layers of its edge.
  set sides {}
  set wrong {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set expected [expr {[string match ing_* $name] ? "west" : [string match egr_* $name] ? "east" : \
      [string match apb_* $name] ? "north" : "south"}]
    set pins [$port getBPins]
    if {![llength $pins]} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set side ""
        if {[$box xMin] <= [$die xMin]} {
          set side west
        } elseif {[$box xMax] >= [$die xMax]} {
          set side east
        } elseif {[$box yMax] >= [$die yMax]} {
          set side north
        } elseif {[$box yMin] <= [$die yMin]} {
          set side south
        }
        set layer [[$box getTechLayer] getName]
        set layers [expr {$expected in {west east} ? $::env(EDGE_LAYERS) : $::env(SIDE_LAYERS)}]
        if {$side ne $expected || $layer ni $layers} {
          lappend wrong "$name on $side $layer"
        }
        dict incr sides $side
      }
    }
  }
  verdict [expr {![llength $wrong]}] "pin sides and layers" "$sides; wrong: [lrange $wrong 0 9]"

  # ROUTING LAYERS
  set top_layer 7
  foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
    set highest [metal [lindex [split $::env($setting) -] end]]
    verdict [expr {$highest <= $top_layer}] "$setting" "$::env($setting), limit M$top_layer"
  }
  foreach layer [concat $::env(EDGE_LAYERS) $::env(SIDE_LAYERS)] {
    verdict [expr {[metal $layer] <= $top_layer}] "pin layer $layer" "limit M$top_layer"
  }

  # Signal wiring is read from the DEF's NETS section, where each routed
  # piece names its layer; a placed layout has none.
  set channel [open $def]
  set text [read $channel]
  close $channel
  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text]
  set above 0
  if {$nets_start >= 0 && $nets_end > $nets_start} {
    foreach {match number} [regexp -all -inline {(?:ROUTED|NEW) M(\d+) } [string range $text $nets_start $nets_end]] {
      if {$number > $top_layer} {
        incr above
      }
    }
  }
  unset text
  verdict [expr {$nets_start >= 0 && $above == 0}] "signal wires above M$top_layer" "$above pieces"

  # SCAN CHAINS
  # Each chain is traced from its scan_in port to the scan_out port of the
  # same bit. Slice bits pass through their own slice; the top's chains hold
  # flops of one clock.
  set chain_count $::env(SCAN_CHAINS)
  set slice_chains $::env(SLICE_SCAN_CHAINS)
  set core_bits $::env(CORE_SCAN_CHAINS)
  set chained 0
  for {set bit 0} {$bit < $chain_count} {incr bit} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      verdict 0 "scan chain $bit" "no scan_in\[$bit\] net"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set problem ""
    set ended ""
    while {$problem eq "" && $ended eq ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set problem "[llength $loads] scan loads after $length flops: [lrange $loads 0 3]"
        break
      }
      lassign [lindex $loads 0] kind what pin_name
      switch $kind {
        port {
          set ended $what
        }
        block {
          set slice_index [lsearch -exact $::env(SLICE_INSTANCES) $what]
          if {$bit >= [llength $::env(SLICE_INSTANCES)] * $slice_chains || $slice_index != $bit / $slice_chains \
            || $pin_name ne "scan_in\[[expr {$bit % $slice_chains}]\]"} {
            set problem "reaches $what/$pin_name"
            break
          }
          set net [[[$block findInst $what] findITerm "scan_out\[[expr {$bit % $slice_chains}]\]"] getNet]
          if {$net eq "NULL"} {
            set problem "$what scan_out is open"
          }
          dict incr clocks $what
        }
        flop {
          foreach pattern $::env(SCAN_EXCLUDE) {
            if {[string match $pattern [$what getName]]} {
              set problem "synchronizer [$what getName] on the chain"
            }
          }
          incr length
          dict incr clocks [clock_port $what]
          set net [[$what findITerm QN] getNet]
          if {$net eq "NULL"} {
            set problem "[$what getName] QN is open"
          }
        }
      }
    }
    incr chained $length
    if {$problem eq "" && $ended ne "scan_out\[$bit\]"} {
      set problem "ends on $ended"
    }
    if {$problem eq ""} {
      set expected [expr {$bit < [llength $::env(SLICE_INSTANCES)] * $slice_chains ? \
        [lindex $::env(SLICE_INSTANCES) [expr {$bit / $slice_chains}]] : $bit in $core_bits ? "clk" : "pclk"}]
      if {[dict keys $clocks] ne [list $expected]} {
        set problem "holds [dict keys $clocks], expected $expected"
      }
    }
    verdict [expr {$problem eq ""}] "scan chain $bit" [expr {$problem eq "" ? "$length top flops, [join [dict keys $clocks]]" : $problem}]
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  verdict [expr {$scan_flops > 0 && $chained == $scan_flops}] "every scan flop on a chain" "$chained of $scan_flops"
  verdict [expr {[llength [$block getBTerms]] > 0 && [$block findBTerm "scan_in\[$chain_count\]"] eq "NULL"}] \
    "scan port count" "$chain_count chains"
} message]} {
  puts "FAIL: check_top_floorplan could not run: $message"
  exit 1
}

puts "check_top_floorplan: $checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
