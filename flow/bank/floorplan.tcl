source flow/bank/settings.tcl

# a revision's own settings, read over the first revision's
set first_utilization $target_utilization
set keep_first_width 0
if {[info exists ::env(BANK_REVISION)] && $::env(BANK_REVISION) ne ""} {
  source $::env(BANK_REVISION)
}

read_views slow
read_verilog $::env(BANK_NETLIST)
link_design wib_bank

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area of the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^([^_]+)(_.*)$} [$master getName] -> base flavour] && [dict exists $scan_twins $base]} {
    set master [$db findMaster [dict get $scan_twins $base]$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# register files, sorted so that the first goes west
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_cell"] {
  lappend srams [get_full_name $cell]
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
  error "expected two $sram_cell instances, found [llength $srams]"
}
set sram_master [$db findMaster $sram_cell]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area [expr {2 * $sram_width * $sram_height}]

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {int(ceil($value / $grid - 1e-6)) * $grid}]
}

# core, register files and taps for a given area of cells and taps; with a width given, the core keeps
# it and takes the least height on the row grid that holds the register files with their halos and stays
# within the utilization target
proc lay_out_core {area {kept_width {}}} {
  global target_utilization first_utilization aspect_ratio sram_area row_height site_width core_margin
  global srams sram_width sram_height sram_gap sram_centre sram_halo_x sram_halo_y sram_east_shift
  global tap_cell tap_distance kit_dir block dbu

  if {$kept_width eq ""} {
    set core_area [expr {$area / $first_utilization + $sram_area}]
    set height [expr {[snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]}]
    set width [expr {[snap [expr {$core_area / $height}] $site_width]}]
  } else {
    set width $kept_width
    set least [snap_up [expr {$sram_height + 2 * $sram_halo_y}] $row_height]
    set height [snap_up [expr {($area / $target_utilization + $sram_area) / $width}] $row_height]
    set height [expr {max($height, $least)}]
  }
  set die_width [expr {$width + 2 * $core_margin}]
  set die_height [expr {$height + 2 * $core_margin}]
  initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
  source $kit_dir/openRoad/make_tracks.tcl

  # pins face the walker, so the west one is mirrored
  # the origin sits on the M4 track grid, where every macro pin then meets a track
  set centre [expr {$core_margin + $sram_centre * $width}]
  set y [snap [expr {$core_margin + ($height - $sram_height) / 2}] 0.048]
  set west_x [snap [expr {$centre - $sram_gap / 2 - $sram_width}] 0.432]
  set east_x [expr {$west_x + $sram_width + [snap $sram_gap 0.432] + $sram_east_shift}]
  foreach name $srams x [list $west_x $east_x] orientation {MY R0} {
    set inst [$block findInst $name]
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    if {[$inst getHalo] eq "NULL"} {
      set halo_x [expr {round($sram_halo_x * $dbu)}]
      set halo_y [expr {round($sram_halo_y * $dbu)}]
      odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    }
  }

  # rows are cut around the halos, and each piece of row ends in taps
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
  return [list $width $height]
}

proc tap_area {} {
  global block tap_cell dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# size once without taps, then again with the taps that the first core took
lay_out_core $cell_area
set taps [tap_area]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    odb::dbInst_destroy $inst
  }
}
lassign [lay_out_core [expr {$cell_area + $taps}]] core_width core_height
set taps [tap_area]

proc remove_taps {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_cell} {
      odb::dbInst_destroy $inst
    }
  }
}

# a revision that keeps the first revision's width gives up height instead, sized as above with its own taps
if {$keep_first_width} {
  set first_width $core_width
  remove_taps
  lay_out_core [expr {$cell_area + $taps}] $first_width
  set taps [tap_area]
  remove_taps
  lassign [lay_out_core [expr {$cell_area + $taps}] $first_width] core_width core_height
  set taps [tap_area]
  set utilization [expr {($cell_area + $taps) / ($core_width * $core_height - $sram_area)}]
  if {$utilization > $target_utilization + 1e-6} {
    error [format "utilization %.2f%% exceeds the target of %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  }
}

# pins
proc spread_pins {side bands} {
  global block pin_layer end_pin_layer dbu
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  foreach band $bands {
    lassign $band low high patterns
    set names {}
    foreach pattern $patterns {
      set ports {}
      foreach port [get_ports $pattern] {
        lappend ports [get_full_name $port]
      }
      lappend names {*}[lsort -dictionary $ports]
    }
    set length [expr {$side in {west east} ? $height : $width}]
    set step [expr {($high - $low) * $length / [llength $names]}]
    set along [expr {$low * $length + $step / 2}]
    foreach name $names {
      switch $side {
        west {
          set location [list 0 $along]
        }
        east {
          set location [list $width $along]
        }
        north {
          set location [list $along $height]
        }
        south {
          set location [list $along 0]
        }
      }
      if {$side in {west east}} {
        place_pin -pin_name $name -layer $pin_layer -location $location -pin_size {0.24 0.024} \
          -force_to_die_boundary
      } else {
        place_pin -pin_name $name -layer $end_pin_layer -location $location -pin_size {0.024 0.24} \
          -force_to_die_boundary
      }
      set along [expr {$along + $step}]
    }
  }
}

set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
place_pin -pin_name $clock_pin -layer $pin_layer -location [list 0 [expr {$die_height / 2}]] \
  -pin_size {0.24 0.024} -force_to_die_boundary
spread_pins west $west_pins
spread_pins east $east_pins
spread_pins north $north_pins

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# summary
set free_area [expr {$core_width * $core_height - $sram_area}]
puts [format "floorplan: cells %.1f um2, taps %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $taps $core_width $core_height [expr {$core_width + 2 * $core_margin}] $die_height]
puts [format "floorplan: utilization %.2f%% of %.1f um2 outside the register files" \
  [expr {100 * ($cell_area + $taps) / $free_area}] $free_area]
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $bank_build/floorplan.odb
write_def $bank_build/floorplan.def
