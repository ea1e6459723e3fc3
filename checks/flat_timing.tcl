set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set report_file $::env(FLAT_REPORT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)

# a trial without parasitics must say so, and a missing file is an error
set trial 0
foreach {level spef} [list $top $top_spef $partition $partition_spef] {
  if {$spef eq "none"} {
    set trial 1
  } elseif {![file readable $spef]} {
    error "flat timing: no parasitics for $level at the $corner corner ($spef)"
  }
}
foreach path [concat $top_netlist $partition_netlist $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
  if {![file readable $path]} {
    error "flat timing: cannot read $path"
  }
}

# one corner a session
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}

# ideal clocks only for a trial on netlists placed without a tree
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"} {
  set trial 1
} else {
  set_propagated_clock [all_clocks]
}

# parasitics of the top, then of each partition instance by its path
set instances [get_cells -filter "ref_name == $partition" *]
if {[llength $instances] == 0} {
  error "flat timing: $top has no instance of $partition"
}
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$partition_spef ne "none"} {
  foreach inst $instances {
    read_spef -path [get_full_name $inst] $partition_spef
  }
}

# paths between registers only: the ports keep their budgets against the clock at the port
# registers, which the sign-off command's port timing judges, whereas here the port clocks are ideal
# beside a propagated tree of about 350 ps
set registers [all_registers]
proc worst {delay} {
  set ends [find_timing_paths -from $::registers -to $::registers -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "flat timing: no constrained $delay path"
  }
  get_property [lindex $ends 0] slack
}

set setup [worst max]
set hold [worst min]

# worst register path between each pair of clocks, for the clocking section's crossing figures
proc crossing {launch capture delay} {
  set ends [find_timing_paths -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
    -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "no path"
  }
  format "%.1f ps" [get_property [lindex $ends 0] slack]
}
set crossings {}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch ne $capture} {
      lappend crossings "crossing $launch to $capture: setup [crossing $launch $capture max], hold [crossing $launch $capture min]"
    }
  }
}
set out [open $report_file w]
puts $out "design $top, $partition instances [llength $instances], mode $mode, corner $corner"
puts $out "netlists $top_netlist $partition_netlist"
puts $out "parasitics $top_spef $partition_spef"
puts $out "paths between registers; ports are left to the port budgets"
close $out
report_parasitic_annotation >> $report_file

# drivers without parasitics, each sorted by why it has no wire
set unannotated_file [file rootname $report_file]_unannotated.txt
report_parasitic_annotation -report_unannotated > $unannotated_file
set in [open $unannotated_file]
set listing [read $in]
close $in
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $listing -> unannotated whole partial partial_list]} {
  error "flat timing: cannot read the list of drivers without parasitics in $unannotated_file"
}

# A net that holds its driver alone (an adder's unused carry, a port buffer on an unread input) was
# never routed, so the extraction has no wire for it. The port name check keeps a partition's output
# net, whose loads lie in the top, out of that class.
proc driver_class {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return unexplained
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return unconnected
  }
  set net_name [get_full_name $net]
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] == 1 && [llength $ports] == 0 && [llength [get_pins -quiet $net_name]] == 0} {
    return unloaded
  }
  return unexplained
}

set classes {unloaded unconnected unexplained}
foreach class $classes {
  set count($class) 0
  set members($class) {}
}
foreach name [string trim $whole] {
  set class [driver_class $name]
  incr count($class)
  lappend members($class) $name
}
foreach name [string trim $partial_list] {
  incr count(unexplained)
  lappend members(unexplained) "$name (partial)"
}
set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output" *]] + [llength [all_inputs]]}]
if {[llength $whole] != $unannotated || [llength $partial_list] != $partial} {
  error "flat timing: $unannotated and $partial drivers counted, but [llength $whole] and [llength $partial_list] listed"
}

set out [open $report_file a]
puts $out "drivers without parasitics, by class"
foreach class $classes {
  set cells {}
  foreach name $members($class) {
    set pin [get_pins -quiet [lindex $name 0]]
    if {[llength $pin]} {
      dict incr cells "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    } else {
      dict incr cells [lindex $name 0]
    }
  }
  puts $out [format "  %-12s %6d  %s" $class $count($class) [lsort -stride 2 -index 1 -integer -decreasing $cells]]
}
foreach class {unexplained} {
  foreach name $members($class) {
    puts $out "  $class $name"
  }
}
close $out
set annotation_ok [expr {$trial || $count(unexplained) == 0}]
set out [open $report_file a]
puts $out [join $crossings "\n"]
close $out
report_clock_latency -include_internal_latency -digits 1 >> $report_file
report_tns -max >> $report_file
report_tns -min >> $report_file
report_checks -from $registers -to $registers -path_delay max -group_path_count 5 -fields {slew capacitance input_pin} -digits 1 >> $report_file
report_checks -from $registers -to $registers -path_delay min -group_path_count 5 -fields {slew capacitance input_pin} -digits 1 >> $report_file

set met [expr {$setup >= 0 && $hold >= 0 && $annotation_ok}]
set verdict [expr {$met ? "pass" : "fail"}]
if {$trial} {
  set verdict "$verdict, a trial and no sign-off figure"
}
set summary [format "flat timing %s %s setup %.1f ps hold %.1f ps, %d of %d drivers without parasitics (%d unloaded, %d unconnected, %d unexplained), %s" \
  $mode $corner $setup $hold [expr {$unannotated + $partial}] $drivers $count(unloaded) $count(unconnected) $count(unexplained) $verdict]
set out [open $report_file a]
puts $out $summary
close $out
puts $summary
if {!$met} {
  exit 1
}
