source [file join [file dirname [info script]] settings.tcl]
set stage $::env(LONG_PATHS_STAGE)

read_corner_views slow
read_db $build/$stage.odb
source $rc_script
set_layer_rc -layer M8 -resistance $mesh_resistance(M8)
set_layer_rc -layer M9 -resistance $mesh_resistance(M9)
set_wire_rc -clock -layer $clock_wire_layer
if {$stage in {place}} {
  read_sdc $sdc
  free_scan_enable
  estimate_parasitics -placement
} else {
  read_tree_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# one-cycle paths that the column's length stretches: lane 7's record into its queue in the merge
# control, the park command up to bank 7, and the fill broadcast out to the lanes
set classes [list \
  "lane 7 record to the merge control" [get_cells u_lane7.*] [get_cells u_merge_control.*] \
  "park command to bank 7" [get_cells u_command_pipe.*] [get_pins u_bank7/cmd_park_*] \
  "fill broadcast to lane 7" [get_cells u_fill_pipe.*] [get_cells u_lane7.*] \
  "fill broadcast to every lane" [get_cells u_fill_pipe.*] [get_cells u_lane*.*]]

set out [open $build/reports/long_paths_$stage.txt w]
foreach {label from to} $classes {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    close $out
    error "no path for $label"
  }
  set path [lindex $paths 0]
  set line [format "%s: slack %.1f ps, arrival %.1f ps, from %s to %s" $label \
    [expr {[$path slack] * 1e12}] [expr {[$path arrival] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  puts $line
  puts $out $line
}
close $out
foreach {label from to} $classes {
  report_checks -from $from -to $to -path_delay max -fields {fanout capacitance slew net} -digits 1 \
    >> $build/reports/long_paths_$stage.txt
}
