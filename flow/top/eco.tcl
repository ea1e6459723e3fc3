source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(TOP_REVISION)] && $::env(TOP_REVISION) ne ""} {
  source $::env(TOP_REVISION)
}

read_corner_views $repair_corners
read_db $build/route.odb
source $rc_script
set_layer_rc -layer M8 -resistance $mesh_resistance(M8)
set_layer_rc -layer M9 -resistance $mesh_resistance(M9)
set_wire_rc -clock -layer $clock_wire_layer
read_tree_constraints
set_dont_use $dont_use
set_dont_use $register_dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $upper_route_layers $upper_route_adjustment
set reports $build/reports
set block [ord::get_db_block]
file delete $reports/eco_drc.rpt

proc worst_slack {side} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene $side])}]
  }
  return $worst
}

# extraction drops the router's patches, so the database is written before each extraction
proc save_routed {} {
  write_db $::build/eco.odb
  write_def $::build/eco.def
}

# the routed top as extracted
save_routed
load_extracted eco_start
report_stage eco_start

# rounds of repair on the routed top until both corners meet with the ECO margins, which cover the
# few picoseconds by which placement alone moves the routed slack between builds
set round 0
set drc_markers [count_markers $reports/route_drc.rpt]
set setup_short [expr {$eco_setup_margin * 1e-12}]
set hold_short [expr {$eco_hold_margin * 1e-12}]
while {([worst_slack max] < $setup_short || [worst_slack min] < $hold_short) && $round < $eco_rounds} {
  incr round
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # a repair that is not needed would trade slack for area and move cells
  global_route -start_incremental
  repair_design
  if {[worst_slack max] < $setup_short} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack min] < $hold_short} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  buffer_bare_ports eco$round

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set drc_markers [count_markers $reports/eco_drc.rpt]
  save_routed
  load_extracted eco_$round
  puts "eco: round $round done"
}

report_stage eco [list "rounds $round" "drc_markers $drc_markers"]
