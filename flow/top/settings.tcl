# inputs
set build $::env(TOP_BUILD)
set netlist $::env(TOP_NETLIST)
set sdc $::env(TOP_SDC)
set bank_cell wib_bank
set bank_lef $::env(BANK_LEF)
set bank_slow_lib $::env(BANK_SLOW_LIB)
set bank_fast_lib $::env(BANK_FAST_LIB)

# kit
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set slow_libs $::env(SLOW_LIBS)
set fast_libs $::env(FAST_LIBS)
set rc_script $::env(KIT_DIR)/setRC.tcl
set site asap7sc7p5t
# the partitions' tap, since the top's well check finds only the tap masters that the top itself places
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# floorplan, in um
set bank_count 8
set channel_width 5.0
set channel_limit 10.0
set west_spine_width 15.0
set east_spine_width 12.0
set south_strip_height 4.0
set north_strip_height 5.0
set bank_halo 0.5
set tap_distance 25

# scan twins count at the floorplan, because scan insertion follows it
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# units held in regions, by instance name; a lane's number goes in its patterns
set lane_patterns {u_lane%d.* u_lane%d_reset.*}
set merge_patterns {
  u_merge_control.* u_fill_pipe.* u_command_pipe.* u_id_table.* u_slot_table.* u_group_queue.*
  u_release_queue.* u_record_queue.* u_merge_reset.*
}
set staging_patterns {u_stage*.* u_arbiter.*}
set lane_utilization 0.5
set lane_strip_min 2.0
set region_utilization 0.6

# ceiling on the top's cells over the spines and strips, held by the floorplan check
set target_utilization 0.55

# merge control block, height over width, and its own utilization, lower than the other regions' because
# its miss-ID table is the densest wiring of the top; staging takes half the column's height
set merge_aspect 1.4
set merge_utilization 0.5
set staging_height_share 0.5

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_side M4
set pin_layer_end M5
set pin_pitch_tracks 2

# pins stay below this share of the die height, so that the second revision keeps them
set pin_height_share 0.92
set lane_pin_margin 1.0

# power grid
set rail_width 0.018
set spine_strap_width 0.12
set spine_strap_spacing 0.072
set spine_strap_pitch 5.4
# the mesh on M8 and M9 carries no signal, so its straps are as wide as the kit allows (M8.W.5 and
# M9.W.5: 2 um) at the spacing of wide wires (M8.S.8 and M9.S.8: 1 um); with straps of 1.6 um at
# 1.6 um spacing, run 011 read 3.72% of drop at the partitions' pins, most of it in the mesh between
# the partitions' column and the VDD bumps 20 to 30 um to either side
set mesh_width 1.92
set mesh_spacing 1.0
set mesh_pitch 5.84
# bumps of each rail on a 50 um grid, VDD's first at x = 25 um and VSS half a pitch from it (the
# specification's power plan; scripts/bump_sources.py places the IR-drop check's sources alike); the
# M9 pitch divides the bump pitch, so that three straps of each rail run under every 16 um pad
set bump_pitch 50.0
set bump_first_vdd_x 25.0

# straps between the spines' M5 and the mesh, on each layer, so that no via stack leaves a pad wider than
# the layer's widest wire on M6 or M7 (the deck's M6.W.2 and M7.W.2, met by stacks from M5 and from the
# partitions' M6 straps to the mesh in the first sign-off run of the top); the M7 straps pass over the
# partitions and take their M6 straps
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_spacing 0.544
set strap_m7_pitch 10.8

# via arrays from M6 up: the kit's default cut spacing breaks its rules; V6 cuts stand too close at the
# default (V6.S.1-2-3 in the same run)
set cut_pitch_m6_m7 0.078
set cut_pitch_stack 0.114
set cut_pitch_m8_m9 0.114

# mesh resistance per micrometre, from the kit's extraction rules
array set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# placement
set place_density 0.60
set place_padding 1

# timing corners of the stages after placement
set repair_corners {slow fast}

proc read_corner_views {corners} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::bank_lef
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(BANK_[string toupper $corner]_LIB)
  }
}

# scan_en stays free in the flow, so that the enable gets a buffer tree and shift paths get hold repair
set scan_enable scan_en

proc free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable]
  # the enable settles over a shift period of 10 ns, so only its hold counts at the functional period
  set_false_path -setup -from [get_ports $::scan_enable]
}

# constraints once the tree stands, so that the port budgets count from its mean arrival
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
}

# registers and clock gates keep the threshold of the tree
set register_dont_use {
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# delay cells, freed for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# clock tree; clock wires run on the upper layers, which the kit's average overstates by more than twice
set clock_ports {clk axi_clk}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]

# partitions hang on the register tree where its arrival plus their own insertion delay meets the mean
# arrival at the top's registers; a long way to a tap point gets a buffer every bank_clock_reach um
set bank_clock_pin clk
set bank_clock_slew 30.0
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set bank_clock_reach 60.0
set bank_clock_tolerance 10.0
set bank_clock_tries 6

# every port that switches sits on a buffer of its own; repairs may have taken one out
set port_buffer BUFx4f_ASAP7_75t_L

proc lone_buffer {net} {
  set cells [lmap iterm [$net getITerms] {[$iterm getInst] getMaster}]
  expr {[llength $cells] == 1 && [regexp {^(BUF|HB)} [[lindex $cells 0] getName]]}
}

proc buffer_bare_ports {stage} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [lone_buffer $net]} continue
    if {[$bterm getName] in $::clock_ports} continue
    incr count
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $::port_buffer -net [$net getName] \
        -buffer_name ${stage}_port_buffer -net_name ${stage}_port_net
    } else {
      insert_buffer -buffer_cell $::port_buffer -load_pins [get_ports [$bterm getName]] \
        -buffer_name ${stage}_port_buffer -net_name ${stage}_port_net
    }
  }
  puts "buffer_bare_ports: $count ports buffered again"
}

# timing repair, in ps
set setup_margin 5
set hold_margin 5
set slvt_limit 0.28

# routing, with a share of each layer kept back for the router; M7 carries the long buses over the
# partitions and keeps more of its tracks
set route_adjustment 0.10
set upper_route_adjustment 0.05
set upper_route_layers M6-M7

# extracted wires for the timer; the kit has one set of rules, so both corners read the same file
proc load_extracted {name} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $::build/$name.spef
  read_spef $::build/$name.spef
}

# repair rounds on the routed top, against extracted wires
set eco_rounds 2
set eco_setup_margin 2
set eco_hold_margin 3

# fill
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# partitions by instance name, bank 0 first
proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_cell && [regexp {(\d+)$} [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# stage figures: slack at each corner, area, thresholds and the clock tree
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

proc report_stage {stage {extra {}}} {
  set reports $::build/reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set figures [open $reports/${stage}_figures.txt w]

  foreach scene [sta::scenes] {
    foreach {kind side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts $figures [format "%s %s wns_ps %.1f tns_ps %.1f" [$scene name] $kind $worst $total]
    }
  }

  set cell_area 0.0
  set tap_area 0.0
  set bank_area 0.0
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      set bank_area [expr {$bank_area + $area}]
    } elseif {$name eq $::tap_cell} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
      }
      if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour] && [dict exists $counts $flavour]} {
        dict incr counts $flavour
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $figures [format "cells %d buffers %d cell_area_um2 %.1f taps_um2 %.1f" $cells $buffers $cell_area $tap_area]
  puts $figures [format "utilization_pct %.1f of the core outside the partitions, %.1f with them" \
    [expr {100 * ($cell_area + $tap_area) / ($core_area - $bank_area)}] \
    [expr {100 * ($cell_area + $tap_area + $bank_area) / $core_area}]]
  dict for {flavour count} $counts {
    puts $figures [format "threshold %s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  foreach line $extra {
    puts $figures $line
  }
  close $figures

  foreach scene [sta::scenes] {
    report_clock_latency -include_internal_latency -scenes [$scene name] >> $reports/${stage}_figures.txt
    report_clock_skew -include_internal_latency -scenes [$scene name] >> $reports/${stage}_figures.txt
    report_clock_skew -include_internal_latency -hold -scenes [$scene name] >> $reports/${stage}_figures.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {fanout capacitance slew input_pin net} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -fields {fanout slew input_pin net} -digits 1 \
    > $reports/${stage}_hold.txt
  set channel [open $reports/${stage}_figures.txt]
  puts [read $channel]
  close $channel

  if {[dict get $counts SL] > $::slvt_limit * $cells} {
    error "$stage: [dict get $counts SL] of $cells cells are SLVT, over the share of $::slvt_limit"
  }
}
