source flow/load.tcl
load_checkpoint $::env(FLOORPLAN_DIR) floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# ASAP7's scan flops have pins that the plain ones lack, so swapMaster refuses
# them. Each flop is rebuilt as its twin under the same name and nets instead.
# Synchronizer stages have an asynchronous clear, no twin and stay as they are.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend kept "$name $master_name"
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped to scan twins"
puts "scan: [llength $kept] sequential cells kept"
foreach line $kept {
  puts "  kept $line"
}

# CHECKPOINT
save_checkpoint $::env(SCAN_DIR) scan
