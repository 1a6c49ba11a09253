# CORE CLOCK ACROSS THE HIERARCHY
# The skew budget counts the late arrivals of the core clock without derates,
# at the spine's registers and at every register and memory inside every
# slice, at each corner on its own. A slice's own arrivals are known only as a
# window behind its clk pin, timed at the slice views stage for a range of
# slews at that pin.

# Spine registers on clk, without the clock gates.
proc spine_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {[llength $pin] == 1 && [lsearch -exact [lmap clock [get_property $pin clocks] {get_property $clock name}] clk] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Late arrival of the rising core clock at one pin and corner.
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "figures: no late arrival of clk at [get_full_name $pin] at $corner"
  }
  return $late
}

# A slice's window at one corner and pin slew, from the rows of slew, earliest
# and latest arrival, interpolated and held at the ends of the table.
proc slice_window {corner slew} {
  set table [open $::env(SLICE_VIEWS)/clock_windows_$corner.rpt]
  set rows [lmap line [split [string trim [read $table]] "\n"] {lrange $line 1 3}]
  close $table
  if {$slew <= [lindex $rows 0 0]} {
    return [lrange [lindex $rows 0] 1 2]
  }
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    lassign $low low_slew low_min low_max
    lassign $high high_slew high_min high_max
    if {$slew <= $high_slew} {
      set share [expr {($slew - $low_slew) / ($high_slew - $low_slew)}]
      return [list [expr {$low_min + $share * ($high_min - $low_min)}] [expr {$low_max + $share * ($high_max - $low_max)}]]
    }
  }
  return [lrange [lindex $rows end] 1 2]
}

# Late arrival windows at one corner: the spine's registers, the slices' clock
# pins and the slices' own sinks. The derates must be off. The pin slew is the
# latest at the slow corner and the earliest at the fast one, since the timer
# gives no slew of one corner alone; the windows move by about 0.2 ps for each
# ps of slew.
proc core_clock_window {corner spine_pins} {
  set spine [lsort -real [lmap pin $spine_pins {late_arrival $pin $corner}]]
  set slew_property [dict get {slow slew_max_rise fast slew_min_rise} $corner]
  set pins {}
  set sinks {}
  foreach name $::env(SLICE_INSTANCES) {
    set pin [get_pins $name/clk]
    set arrival [late_arrival $pin $corner]
    lappend pins $arrival
    foreach latency [slice_window $corner [get_property $pin $slew_property]] {
      lappend sinks [expr {$arrival + $latency}]
    }
  }
  set pins [lsort -real $pins]
  set sinks [lsort -real $sinks]
  return [dict create spine_min [lindex $spine 0] spine_max [lindex $spine end] pin_min [lindex $pins 0] \
    pin_max [lindex $pins end] sink_min [lindex $sinks 0] sink_max [lindex $sinks end]]
}

# Skew of the core clock across the hierarchy at one corner, with the spine's
# arrivals moved by spine_shift ps, as a delay buffer ahead of its root would.
proc flat_skew {corner {spine_shift 0}} {
  set window [core_clock_window $corner [spine_clock_pins]]
  dict with window {
    return [expr {max($spine_max + $spine_shift, $sink_max) - min($spine_min + $spine_shift, $sink_min)}]
  }
}

# Writes the windows and the skew at each corner, and the latency that the
# timer gives with the timing view's clock tree paths. Derates are removed
# for good, so this runs after every report that needs them.
proc report_clock_figures {stage_dir} {
  unset_timing_derate
  set spine_pins [spine_clock_pins]
  set figures [open $stage_dir/clock_figures.rpt w]
  foreach corner {slow fast} {
    set window [core_clock_window $corner $spine_pins]
    dict with window {
      puts $figures [format "%s: spine registers %.1f to %.1f ps (%.1f), slice clock pins %.1f to %.1f ps (%.1f),\
        slice sinks %.1f to %.1f ps (%.1f), skew %.1f ps" $corner $spine_min $spine_max [expr {$spine_max - $spine_min}] \
        $pin_min $pin_max [expr {$pin_max - $pin_min}] $sink_min $sink_max [expr {$sink_max - $sink_min}] \
        [expr {max($spine_max, $sink_max) - min($spine_min, $sink_min)}]]
    }
  }
  close $figures
  foreach corner {slow fast} {
    report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1 > $stage_dir/latency_flat_$corner.rpt
  }
}

# HOLD BUFFERS
# Hold repair names its buffers hold*, so the count covers every stage so far.
proc report_hold_buffers {stage_dir} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  set report [open $stage_dir/hold_buffers.rpt w]
  puts $report "hold buffers in the design: $count"
  close $report
}
