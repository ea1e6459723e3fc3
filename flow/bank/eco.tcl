source flow/bank/settings.tcl
set eco_slew_margin 0
if {[info exists ::env(BANK_REVISION)] && $::env(BANK_REVISION) ne ""} {
  source $::env(BANK_REVISION)
}
read_corner_views $repair_corners
read_db $bank_build/route.odb
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_tree_constraints
set_dont_use $dont_use_cells
set_dont_use $register_dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $pin_layer $pin_layer_adjustment
set reports $bank_build/reports
set block [ord::get_db_block]
file delete $reports/eco_drc.rpt

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc slew_in_hand {} {
  expr {100.0 * [sta::max_slew_check_slack_limit]}
}

proc needs_repair {} {
  expr {[worst_slack_over_corners max] < 0 || [worst_slack_over_corners min] < 0 || [limit_violations] > 0
    || [slew_in_hand] < $::eco_slew_margin}
}

# the routed bank as extracted; each database is written ahead of extraction, which drops the router's patches
write_db $bank_build/eco.odb
write_def $bank_build/eco.def
load_extracted eco_start
report_stage eco_start

# rounds of repair on the routed bank until both corners meet timing and the limits of slew and load
set round 0
while {[needs_repair] && $round < $eco_rounds} {
  incr round
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # a repair that is not needed would trade slack for area and move cells
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  if {[worst_slack_over_corners max] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack_over_corners min] < 0} {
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
  write_db $bank_build/eco.odb
  write_def $bank_build/eco.def
  load_extracted eco_$round
  puts "eco: round $round done"
}

report_stage eco [list "rounds $round" "limit_violations [limit_violations]" \
  [format "slew_in_hand_pct %.1f" [slew_in_hand]] "drc_markers [count_markers $reports/eco_drc.rpt]"]
