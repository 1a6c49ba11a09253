set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}
proc record {args} {
  puts $::result [join $args "\t"]
}
proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out_dir [setting FLAT_OUT]
file mkdir $out_dir
set name ${mode}_$corner
set result [open $out_dir/$name.result w]

# Any input that cannot be read fails the session, and leaves its result
# file without a verdict.
if {[catch {
  # LIBRARIES AND NETLISTS
  foreach lib [setting FLAT_LIBERTY] {
    read_liberty [readable $lib]
  }
  set top [setting FLAT_TOP]
  set block [setting FLAT_BLOCK]
  read_verilog [readable [setting FLAT_TOP_NETLIST]]
  read_verilog [readable [setting FLAT_BLOCK_NETLIST]]
  if {![link_design $top]} {
    error "link_design $top failed"
  }

  # PARASITICS
  # The top's own nets first, then each copy of the block at its instance.
  set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
  set expected [setting FLAT_BLOCK_INSTANCES]
  if {$instances ne [lsort -dictionary $expected]} {
    error "instances of $block are {$instances}, expected {$expected}"
  }
  read_spef [readable [setting FLAT_TOP_SPEF]]
  set block_spef [readable [setting FLAT_BLOCK_SPEF]]
  foreach instance $instances {
    read_spef -path $instance $block_spef
  }

  # CONSTRAINTS
  # The SDC reads its mode from the same variable as in sign-off's sessions.
  set ::env(SIGNOFF_MODE) $mode
  set ::MODE $mode
  set ::clock_tree_built 1
  read_sdc [readable [setting FLAT_SDC]]
  set_propagated_clock [all_clocks]

  # ANNOTATION
  # A loaded net that no SPEF covers would be timed as an ideal wire. Drivers
  # of nets without loads, and outputs left open (unused outputs of adders
  # and memories), are passed. A pin that cannot be found again counts.
  report_parasitic_annotation -report_unannotated > $out_dir/$name.annotation.rpt
  set annotation [open $out_dir/$name.annotation.rpt]
  set unannotated 0
  foreach line [split [read $annotation] "\n"] {
    if {![regexp {^ (\S+)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $pin_name]
    }
    if {![llength $pin]} {
      incr unannotated
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1
        || [llength [get_ports -quiet -of_objects $net]])} {
      incr unannotated
    }
  }
  close $annotation

  # SLACK
  # A path with an end inside a block instance is judged here. A path with
  # both ends in the top, its ports and its own registers, has the same
  # clocks and wires as in the top's own sign-off, but its port delays would
  # count from the mean arrival of both levels instead of the top's, so it is
  # reported and left to that sign-off. Paths are read worst first until the
  # first judged one. If none is among them, the last slack bounds the judged
  # ones and must not be negative.
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/$name.hold.rpt
  set path_limit 2000
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no $check paths found"
    }
    set judged ""
    set top_only ""
    foreach path $paths {
      set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      set crosses 0
      foreach end $ends {
        foreach instance $instances {
          if {[string first "$instance/" $end] == 0} {
            set crosses 1
          }
        }
      }
      if {$crosses} {
        set judged $path
        break
      }
      if {$top_only eq ""} {
        set top_only $path
      }
    }
    if {$top_only ne ""} {
      set slack [get_property $top_only slack]
      set endpoint [get_full_name [get_property $top_only endpoint]]
      record ${check}_top_only $mode $corner $slack $endpoint
      puts [format "note %s %s %s: worst slack %.1f ps at %s, within the top alone, not judged" \
        $check $mode $corner $slack $endpoint]
    }
    if {$judged eq ""} {
      set last [lindex $paths end]
      set slack [get_property $last slack]
      if {$slack < 0 || [llength $paths] < $path_limit} {
        error "no $check path with an end in a block among the worst [llength $paths]"
      }
      set endpoint "none of the worst $path_limit"
    } else {
      set slack [get_property $judged slack]
      set endpoint [get_full_name [get_property $judged endpoint]]
    }
    set text [format "%s %s %s: worst slack %.1f ps at %s" $check $mode $corner $slack $endpoint]
    record $check $mode $corner $slack $endpoint
    if {$slack < 0} {
      fail $text
    } else {
      puts "pass $text"
    }
  }
  if {$unannotated} {
    fail "$unannotated nets without parasitics, see $name.annotation.rpt"
  }
  record unannotated $mode $corner $unannotated

  # CLOCK ARRIVAL
  # Skew is the spread of the late arrival of the core clock's rising edge
  # over every register and memory clock pin of the flat design, without
  # derates, as sign-off reports clock skew at each level. The spread with
  # the 5% derates, latest late against earliest early arrival, is recorded
  # beside it and not judged. It takes the late derate on one path and the
  # early on another over the whole insertion delay, about 60 ps at 600 ps,
  # which the setup and hold checks above already carry.
  if {$mode eq [setting FLAT_SKEW_MODE]} {
    set clock [setting FLAT_SKEW_CLOCK]
    set limit [setting FLAT_SKEW_LIMIT]
    set sinks [all_registers -clock $clock -clock_pins]
    set memories [llength [get_cells -quiet -hier -filter "is_memory == 1"]]
    if {![llength $sinks]} {
      error "no clock pins of $clock"
    }
    set derated_late ""
    set derated_early ""
    foreach pin $sinks {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      if {$derated_late eq "" || $late > $derated_late} {
        set derated_late $late
      }
      if {$derated_early eq "" || $early < $derated_early} {
        set derated_early $early
      }
    }
    record derated_spread $mode $corner [expr {$derated_late - $derated_early}]

    unset_timing_derate
    set latest {}
    set earliest {}
    foreach pin $sinks {
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late]} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
      }
      if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late [get_full_name $pin]]
      }
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set text [format "skew %s %s: %.1f ps over %d clock pins (%d memories), limit %s ps; earliest %.1f ps at %s, latest %.1f ps at %s; %.1f ps with derates" \
      $clock $corner $spread [llength $sinks] $memories $limit {*}$earliest {*}$latest [expr {$derated_late - $derated_early}]]
    record skew $mode $corner $spread [llength $sinks] {*}$earliest {*}$latest
    if {$spread > $limit} {
      fail $text
    } else {
      puts "pass $text"
    }
    report_clock_latency -clock $clock -digits 1 > $out_dir/$name.latency.rpt
  }
} message]} {
  puts "FAIL flat timing $mode $corner could not run: $message"
  record error $mode $corner [string map {"\n" " " "\t" " "} $message]
  close $result
  exit 2
}

record done $mode $corner
close $result
if {[llength $failures]} {
  puts "FLAT SESSION FAIL $mode $corner: [llength $failures] failures"
  exit 1
}
puts "FLAT SESSION PASS $mode $corner"
exit 0
