# CORE CLOCK ACROSS THE HIERARCHY
# The skew budget counts the core clock's arrivals without derates, at the
# spine's registers and at every register inside every slice. A slice's own
# tree is known only from its timing view, as the shortest and longest path
# from its clk pin, which the timer adds to the pin's arrival.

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

# Latest arrivals at the slow corner and earliest at the fast one, at the
# spine's registers and the slices' clock pins. The derates must be off. With
# both corners in one session the latest arrival is the slow corner's and the
# earliest the fast corner's.
proc core_clock_windows {spine_pins} {
  set windows {}
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set spine [lsort -real [lmap pin $spine_pins {get_property $pin $property}]]
    set pins [lsort -real [lmap name $::env(SLICE_INSTANCES) {get_property [get_pins $name/clk] $property}]]
    dict set windows $corner [dict create spine_min [lindex $spine 0] spine_max [lindex $spine end] \
      pin_min [lindex $pins 0] pin_max [lindex $pins end]]
  }
  return $windows
}

# The timer's own flat skew of the core clock at one corner: the latest
# register against the earliest, each slice's internal tree included.
proc flat_skew {corner} {
  with_output_to_variable text [list report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 1]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+skew} $text -> skew]} {
    error "figures: no skew in the latency report of $corner"
  }
  return $skew
}

# Writes the windows, and the flat latency that the timer gives with each
# slice's internal tree. Derates are removed for good, so this runs after
# every report that needs them.
proc report_clock_figures {stage_dir} {
  unset_timing_derate
  set windows [core_clock_windows [spine_clock_pins]]
  set figures [open $stage_dir/clock_figures.rpt w]
  dict for {corner window} $windows {
    dict with window {
      puts $figures [format "%s: spine registers %.1f to %.1f ps (%.1f), slice clock pins %.1f to %.1f ps (%.1f),\
        flat skew %.1f ps" $corner $spine_min $spine_max [expr {$spine_max - $spine_min}] \
        $pin_min $pin_max [expr {$pin_max - $pin_min}] [flat_skew $corner]]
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
