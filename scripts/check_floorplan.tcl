set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "pass $text"
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

# Any input that cannot be read is a failure too. CHECK_DEF names a layout
# other than the placed slice.
if {[catch {
  # INPUTS
  set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "[setting PLACE_DIR]/place.def"}]
  if {![file readable $def_file]} {
    error "cannot read $def_file"
  }
  read_lef [setting TECH_LEF]
  foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$def_file holds no placed design"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # UTILIZATION
  # Cells, taps and macros over the core, as sign-off counts it.
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set target [setting UTILIZATION_TARGET]
  set tolerance [setting UTILIZATION_TOLERANCE]
  set text [format "utilization %.1f%%, target %s%% within %s points" $utilization $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    fail $text
  } else {
    pass $text
  }

  # MACROS
  # Planned orientation, column side and pins turned to the channel.
  set planned {
    u_conn_state MY u_cell_bank_0 MY u_cell_bank_1 MY u_cell_bank_2 MY u_cell_bank_3 MY
    u_slot_ptr R0 u_slot_aux R0 u_cell_bank_4 R0 u_cell_bank_5 R0 u_cell_bank_6 R0 u_cell_bank_7 R0
  }
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  if {[llength $macros] != [dict size $planned]} {
    fail "[llength $macros] macros placed, [dict size $planned] planned"
  }
  dict for {name orientation} $planned {
    set found [lmap inst $macros {expr {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]] ? $inst : [continue]}}]
    if {[llength $found] != 1} {
      fail "$name matches [llength $found] macros"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set west_column [expr {$orientation eq "MY"}]
    if {[$inst getOrient] ne $orientation} {
      fail "$name is [$inst getOrient], planned $orientation"
      continue
    }
    if {$west_column != ([$box xMax] < $core_middle)} {
      fail "$name is in the wrong column"
      continue
    }
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          lappend pin_x $x
        }
      }
    }
    set pins_east [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ([$box xMin] + [$box xMax]) / 2}]
    if {$pins_east != $west_column} {
      fail "$name has its pins away from the channel"
      continue
    }
    pass "$name $orientation, pins to the channel"
  }

  # KEEP-OUTS
  # Every macro lies inside a placement blockage that reaches at least the
  # halo past its channel edge, and no standard cell is within the halo.
  set halo [expr {round([setting MACRO_HALO] * $dbu)}]
  set blockages [$block getBlockages]
  foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach blockage $blockages {
      set keep_out [$blockage getBBox]
      if {[$keep_out xMin] <= [$box xMin] - ([$box xMin] > $core_middle ? $halo : 0)
          && [$keep_out xMax] >= [$box xMax] + ([$box xMax] < $core_middle ? $halo : 0)
          && [$keep_out yMin] <= [$box yMin] && [$keep_out yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "[$inst getName] has no keep-out"
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
          && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells within the halo of a macro"
  } else {
    pass "keep-outs around [llength $macros] macros, no cell inside a halo"
  }

  # PINS
  # Every port on the south edge, on a layer no higher than the top signal layer.
  set top_layer [lindex [split [setting SIGNAL_LAYERS] -] 1]
  set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
  set off_edge 0
  set too_high 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      incr off_edge
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[$box yMin] != [$die yMin]} {
          incr off_edge
        }
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr too_high
        }
      }
    }
  }
  if {$off_edge} {
    fail "$off_edge port shapes off the south edge"
  } else {
    pass "[llength [$block getBTerms]] ports, signal ports all on the south edge"
  }

  # ROUTING LAYERS
  foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    set highest [lindex [split [setting $name] -] 1]
    set level [[[$block getTech] findLayer $highest] getRoutingLevel]
    if {$level > [[[$block getTech] findLayer M5] getRoutingLevel]} {
      fail "$name reaches $highest"
    }
  }
  # Each path of a routed wire and every shape along it, vias included,
  # carry the layer they lie on.
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set layers [list [$path cget -layer]]
      while {[$paths getNextShape $shape]} {
        lappend layers [$shape cget -layer]
      }
      foreach layer [lsort -unique $layers] {
        if {[$layer getRoutingLevel] > $top_level} {
          incr too_high
        }
      }
    }
  }
  if {$too_high} {
    fail "$too_high signal shapes above $top_layer"
  } else {
    pass "signal layers up to $top_layer"
  }

  # SCAN CHAINS
  # Each chain runs from scan_in to scan_out through SI pins, across the
  # buffers and inverters that repair puts on its nets, and together the
  # chains hold every scan flop.
  proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] && [llength $seen] < 64} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|CKBUF|CKINV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
      }
    }
    return $found
  }

  set chains [setting SCAN_CHAINS]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set chained 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "chain $chain has no ports"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set reaches_port 0
    while {$length <= $scan_flops} {
      set loads [chain_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      if {[lsearch -index 1 $loads $scan_out] >= 0} {
        set reaches_port 1
      }
      if {[llength $flops] != 1} {
        break
      }
      set last [lindex $flops 0 1]
      incr length
      set net [[$last findITerm QN] getNet]
    }
    if {!$length || !$reaches_port || [llength $flops] > 1} {
      fail "chain $chain: $length flops, [llength $flops] next, [expr {$reaches_port ? "reaches" : "does not reach"}] scan_out"
      continue
    }
    foreach pattern [setting SCAN_EXCLUDE] {
      if {[string match $pattern [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
    incr chained $length
    pass "chain $chain: $length flops"
  }
  set plain 0
  foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  if {$plain} {
    fail "$plain plain flops left without a scan twin"
  }
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
  } else {
    pass "$scan_flops scan flops on $chains chains"
  }
} message]} {
  puts "FAIL $message"
  exit 2
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
