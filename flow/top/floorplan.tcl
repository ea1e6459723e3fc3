source [file join [file dirname [info script]] settings.tcl]

# a revision's own settings, read over the first revision's
set second_revision 0
if {[info exists ::env(TOP_REVISION)] && $::env(TOP_REVISION) ne ""} {
  source $::env(TOP_REVISION)
}

# design
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $bank_slow_lib
read_verilog $netlist
link_design wib_top
read_sdc $sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc snap_up {value grid} {
  return [expr {int(ceil($value / $grid - 1e-6)) * $grid}]
}

proc snap_down {value grid} {
  return [expr {int(floor($value / $grid + 1e-6)) * $grid}]
}

# partitions by master, numbered from the south
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_cell} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != $bank_count} {
  error "expected $bank_count instances of $bank_cell, found [llength $banks]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# partition origins on the row grid and on the tracks of every layer that carries their pins
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set grid_x [$site_master getWidth]
set grid_y [$site_master getHeight]
set row_height [um $grid_y]
set site_width [um $grid_x]
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set grid_y [lcm $grid_y [$layer getPitchY]]
      } else {
        set grid_x [lcm $grid_x [$layer getPitchX]]
      }
    }
  }
}

# vertical signal layers run over the partitions, so keep them on track too
foreach name {M3 M5 M7} {
  set grid_x [lcm $grid_x [[$tech findLayer $name] getPitchX]]
}
set grid_x [um $grid_x]
set grid_y [um $grid_y]

# cell area with the scan twin of each flip-flop, because scan insertion follows the floorplan
proc cell_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx[0-9]+)_(.*)$} [$master getName] -> plain flavour] && [dict exists $::scan_twins $plain]} {
    set master [[ord::get_db] findMaster [dict get $::scan_twins $plain]_$flavour]
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set top_cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set top_cell_area [expr {$top_cell_area + [cell_area $inst]}]
}

# units by instance name; synthesis names only registers after their module, so logic joins the
# unit whose registers it alone feeds, and logic that feeds several units stays free
set unit_patterns {}
for {set lane 0} {$lane < $bank_count} {incr lane} {
  lappend unit_patterns lane$lane [lmap pattern $lane_patterns {format $pattern $lane}]
}
foreach {label patterns} [list merge $merge_patterns staging $staging_patterns] {
  if {[llength $patterns]} {
    lappend unit_patterns $label $patterns
  }
}

set unit [dict create]
set pending [dict create]
set decided {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach {label patterns} $unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set unit $inst $label
        lappend decided $inst
        break
      }
    }
    if {[dict exists $unit $inst]} break
  }
  if {[dict exists $unit $inst]} continue
  set sinks 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    incr sinks [expr {[llength [$net getITerms]] - 1}]
    if {[llength [$net getBTerms]]} {
      dict set unit $inst shared
    }
  }
  dict set pending $inst $sinks
  if {$sinks == 0} {
    dict set unit $inst shared
    lappend decided $inst
  }
}

# back from every decided cell to the drivers of its inputs
while {[llength $decided]} {
  set inst [lindex $decided end]
  set decided [lreplace $decided end end]
  set label [dict get $unit $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {![$source isOutputSignal] || ![dict exists $pending $driver]} continue
      if {![dict exists $unit $driver]} {
        dict set unit $driver $label
      } elseif {[dict get $unit $driver] ne $label} {
        dict set unit $driver shared
      }
      dict incr pending $driver -1
      if {[dict get $pending $driver] == 0} {
        lappend decided $driver
      }
    }
  }
}

set unit_area [dict create]
set unit_cells [dict create]
dict for {inst label} $unit {
  if {![dict exists $unit_area $label]} {
    dict set unit_area $label 0.0
  }
  dict set unit_area $label [expr {[dict get $unit_area $label] + [cell_area $inst]}]
  dict lappend unit_cells $label $inst
}

proc hold_unit {label boxes} {
  global block dbu unit_cells unit_area
  set region [odb::dbRegion_create $block $label]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $label]
  foreach inst [dict get $unit_cells $label] {
    $group addInst $inst
  }
  puts [format "%s: %d cells, %.1f um2, held in %s" $label [llength [dict get $unit_cells $label]] \
    [dict get $unit_area $label] [lmap box $boxes {lmap value $box {format %.3f $value}}]]
}

# column of partitions, with the channel nearest the planned one that the grid allows
set bank_pitch [expr {round(($bank_height + $channel_width) / $grid_y) * $grid_y}]
set channel [expr {$bank_pitch - $bank_height}]
if {$channel > $channel_limit} {
  error "channel of $channel um exceeds the limit of $channel_limit um"
}
set column_height [expr {($bank_count - 1) * $bank_pitch + $bank_height}]

# outline: the frozen die area at the specified aspect, on the row and site grids
set die_height [snap_down [expr {sqrt($die_area * $die_aspect)}] $row_height]
set die_width [snap_down [expr {$die_area / $die_height}] $site_width]
set first_die_height $die_height
set revision_height [snap_down [expr {$revision_height_share * $die_height}] $row_height]

# the column ends a strip below the north edge; the merge control fills the south-west corner below it
set column_bottom [snap_down [expr {$die_height - $north_strip_height - $column_height}] $grid_y]

# the second revision keeps the first revision's width and gives up the north of its height; its column
# starts where the first revision's does, and its pins are the first revision's
if {$second_revision} {
  read_first_revision $::env(TOP_FIRST_DEF)
  if {$first_die ne [list 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]} {
    error "the first revision's die $first_die is not the one derived here"
  }
  set die_height $revision_height
  set column_bottom [um [lindex $first_origin 1]]
  if {$column_bottom + $column_height > $die_height + 1e-6} {
    error [format "the column of %.3f um from %.3f um overruns the die of %.3f um" $column_height $column_bottom $die_height]
  }
}
set north [expr {$die_height - $column_bottom - $column_height}]
set merge_top [snap_down [expr {$column_bottom - $channel}] $row_height]

# lanes in a strip along the west edge beside their partition, wide enough for their cells
set lane_strip 0.0
for {set lane 0} {$lane < $bank_count} {incr lane} {
  set width [expr {[dict get $unit_area lane$lane] / ($lane_utilization * $bank_height)}]
  set lane_strip [expr {max($lane_strip, $width)}]
}
set lane_strip [snap_up [expr {max($lane_strip, $lane_strip_min)}] $site_width]

# staging buffers and arbiter fill the east spine over a share of the column's height
set staging_height [expr {$staging_height_share * $column_height}]
set east $east_spine_width
if {[dict exists $unit_area staging]} {
  set east [expr {max($east, [dict get $unit_area staging] / $region_utilization / $staging_height + $bank_halo)}]
}

# the west spine takes the rest of the width, with the column's origin on its grid
set west [snap_down [expr {$die_width - $bank_width - $east}] $grid_x]
set east [expr {$die_width - $west - $bank_width}]

# the second revision keeps the first revision's spines, so staging takes the height that its cells need there
if {$second_revision} {
  set west [um [lindex $first_origin 0]]
  set east [expr {$die_width - $west - $bank_width}]
  if {$east < $east_spine_width} {
    error [format "an east spine of %.3f um is narrower than the spine's minimum" $east]
  }
  if {[dict exists $unit_area staging]} {
    set staging_height [expr {max($staging_height, [dict get $unit_area staging] / $region_utilization / ($east - $bank_halo))}]
  }
}
if {$west < max($west_spine_width, $lane_strip + $bank_halo)} {
  error [format "a west spine of %.3f um is narrower than the lanes or the spine's minimum" $west]
}

# the merge control keeps one compact block in the south-west corner, against the west edge and below
# bank 0, beside the fill pins, so that its many short nets stay inside it; it reaches under the column
set merge_width 0.0
if {[dict exists $unit_area merge]} {
  set merge_width [snap_up [expr {[dict get $unit_area merge] / $merge_utilization / $merge_top}] $site_width]
  if {$merge_width > $west + $bank_width} {
    error [format "the merge control needs %.3f um of width, more than the west spine and the column" $merge_width]
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions in one column, bank 0 at the south
set bank_bounds {}
for {set index 0} {$index < $bank_count} {incr index} {
  set inst [lindex $banks $index]
  set y [expr {$column_bottom + $index * $bank_pitch}]
  place_macro -macro_name [$inst getName] -location [list $west $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend bank_bounds [list $y [expr {$y + $bank_height}]]
}

# channels, and the strips below and above the column, carry wires only: their rows keep the spine ends,
# and a blockage covers the rest, because cells there drew the lane and register buses into a few rows
set site_dbu [$site_master getWidth]
set east_start [expr {int(ceil(($west + $bank_width + $bank_halo) * $dbu / $site_dbu)) * $site_dbu}]
set west_sites [expr {int(floor(($west - $bank_halo) * $dbu / $site_dbu))}]
set east_sites [expr {int(floor(($die_width * $dbu - $east_start) / $site_dbu))}]
set gaps [list [list $merge_top [lindex $bank_bounds 0 0]]]
for {set index 0} {$index < $bank_count - 1} {incr index} {
  lappend gaps [list [lindex $bank_bounds $index 1] [lindex $bank_bounds [expr {$index + 1}] 0]]
}
lappend gaps [list [lindex $bank_bounds end 1] $die_height]
foreach gap $gaps {
  lassign $gap low high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] < $low - 1e-3 || [um [$box yMax]] > $high + 1e-3} continue
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site_master 0 $y $orient HORIZONTAL $west_sites $site_dbu
    odb::dbRow_create $block ${name}_east $site_master $east_start $y $orient HORIZONTAL $east_sites $site_dbu
  }
  create_blockage -region [list $west $low [expr {$west + $bank_width}] $high]
}

# lanes beside their partitions
for {set lane 0} {$lane < $bank_count} {incr lane} {
  lassign [lindex $bank_bounds $lane] low high
  hold_unit lane$lane [list [list 0 $low $lane_strip $high]]
}

# cells of no region, and the buffers that timing-driven placement adds to them, stay free
set free_cells [expr {$top_cell_area - [tcl::mathop::+ {*}[lmap {label area} $unit_area {
  expr {$label eq "shared" ? 0.0 : $area}
}]]}]

# merge control
if {[dict exists $unit_area merge]} {
  hold_unit merge [list [list 0 0 $merge_width $merge_top]]
}

# staging buffers and arbiter in the east spine, centred on the reinsertion pins
set staging_low 0.0
set staging_high 0.0
if {[dict exists $unit_area staging]} {
  set spine_left [expr {$west + $bank_width + $bank_halo}]
  set staging_low [snap_down [expr {max($column_bottom, $first_die_height / 2 - $staging_height / 2)}] $row_height]
  set staging_high [snap_up [expr {min($die_height - $north, $first_die_height / 2 + $staging_height / 2)}] $row_height]
  hold_unit staging [list [list $spine_left $staging_low $die_width $staging_high]]
}
puts [format "cells of no region %.1f um2" $free_cells]

# pins on the edges, on tracks
proc track_grid {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "y"} {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  return [list [um [lindex $origins 0]] [um [expr {[lindex $origins 1] - [lindex $origins 0]}]]]
}

proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# places pins from a start coordinate along an edge, every pin_pitch_tracks tracks, and gives the first
# and last position
proc place_edge_pins {names edge layer_name start} {
  global die_width die_height pin_pitch_tracks
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [um [$layer getWidth]]
  set depth [expr {4 * $width}]
  set inset [expr {$depth / 2}]
  if {$edge in {west east}} {
    lassign [track_grid $layer_name y] origin pitch
  } else {
    lassign [track_grid $layer_name x] origin pitch
  }
  set step [expr {$pitch * $pin_pitch_tracks}]
  set position [expr {$origin + $pitch * ceil(($start - $origin) / $pitch - 1e-6)}]
  set first $position
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer_name -location [list $inset $position] -pin_size [list $depth $width] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer_name -location [list [expr {$die_width - $inset}] $position] -pin_size [list $depth $width] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer_name -location [list $position $inset] -pin_size [list $width $depth] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer $layer_name -location [list $position [expr {$die_height - $inset}]] -pin_size [list $width $depth] -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
  return [list $first [expr {$position - $step}]]
}

set side_pitch [expr {[lindex [track_grid $pin_layer_side y] 1] * $pin_pitch_tracks}]
set end_pitch [expr {[lindex [track_grid $pin_layer_end x] 1] * $pin_pitch_tracks}]

# pin line: the second revision's die height on the row grid, less a pin and a corner clearance; every
# west, east and south pin stays below it, so that the second revision keeps them where they are
set pin_width [um [[$tech findLayer $pin_layer_side] getWidth]]
set pin_line [expr {$revision_height - $pin_width - $pin_corner_clearance}]

if {$second_revision} {
  copy_first_pins [expr {round(($first_die_height - $die_height) * $dbu)}] [expr {round($pin_line * $dbu)}]
} else {
  # pins of one edge may not share a stretch of it
  set claimed {}
  proc claim {edge label first last} {
    foreach entry $::claimed {
      lassign $entry other_edge other_label low high
      if {$other_edge eq $edge && $first <= $high && $last >= $low} {
        error [format "%s pins (%.3f to %.3f um) overlap %s pins on the %s edge" $label $first $last $other_label $edge]
      }
    }
    lappend ::claimed [list $edge $label $first $last]
  }

  # west: each lane from its partition's south edge; where the pin line would cut a lane short, it starts
  # lower, and so may the lanes below it, but never below the partition under its own
  set track [expr {$side_pitch / $pin_pitch_tracks}]
  set limit $pin_line
  set lane_starts {}
  for {set lane [expr {$bank_count - 1}]} {$lane >= 0} {incr lane -1} {
    set names [port_bits [list park${lane}_valid park${lane}_ready park${lane}_miss0* park${lane}_miss1* park${lane}_rob* park${lane}_payload*]]
    set span [expr {([llength $names] - 1) * $side_pitch}]
    set start [expr {min([lindex $bank_bounds $lane 0] + $lane_pin_margin, $limit - $span - $track)}]
    if {$lane > 0 && $start < [lindex $bank_bounds [expr {$lane - 1}] 0]} {
      error [format "lane %d pins would start at %.3f um, below the partition under its own" $lane $start]
    }
    lassign [place_edge_pins $names west $pin_layer_side $start] first last
    if {$last > $limit} {
      error [format "lane %d pins reach %.3f um, above %.3f um" $lane $last $limit]
    }
    claim west "lane $lane" $first $last
    set lane_starts [linsert $lane_starts 0 $first]
    set limit [expr {$first - $side_pitch}]
  }

  # west: clock and reset at mid-height, the flush just above them
  set middle [expr {$die_height / 2}]
  set names [port_bits {clk rst_n}]
  lassign [place_edge_pins $names west $pin_layer_side $middle] first last
  claim west "clock and reset" $first $last
  set names [port_bits {flush_valid flush_rob*}]
  lassign [place_edge_pins $names west $pin_layer_side [expr {$last + $side_pitch}]] first last
  claim west flush $first $last

  # south: fills beside the merge control, at the west end of the south edge
  set names [port_bits {fill0_valid fill0_id* fill1_valid fill1_id*}]
  lassign [place_edge_pins $names south $pin_layer_end 1.0] first last
  if {$last > $merge_width} {
    error "fill pins reach $last um, beyond the merge control"
  }

  # east: reinsertion ports and credits centred on mid-height
  set names {}
  for {set port 0} {$port < 4} {incr port} {
    lappend names {*}[port_bits [list rein${port}_valid rein${port}_data* rein${port}_credit]]
  }
  set span [expr {[llength $names] * $side_pitch}]
  lassign [place_edge_pins $names east $pin_layer_side [expr {$middle - $span / 2}]] first last
  if {$last > $pin_line} {
    error "reinsertion pins reach $last um, above the pin line"
  }

  # north: test pins at the west end, then the register interface over the rest of the west spine, where
  # the register block and the stall counters sit
  set names [port_bits {scan_en scan_in* scan_out*}]
  lassign [place_edge_pins $names north $pin_layer_end 1.0] first last
  set names [port_bits {axi_clk axi_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
  set span [expr {[llength $names] * $end_pitch}]
  place_edge_pins $names north $pin_layer_end [expr {max($last + $end_pitch, ($west - $span) / 2)}]
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# taps, also in the narrow east spine
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# summary
set core_area [expr {$die_width * $die_height}]
set bank_area [expr {$bank_count * $bank_width * $bank_height}]
set channel_area [expr {($bank_count - 1) * $channel * $bank_width}]
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [um [[$inst getMaster] getWidth]] * $row_height}]
  }
}
set free_area [expr {$core_area - $bank_area - $channel_area}]
set lines [list \
  [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_height / $die_width}]] \
  [format "partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" $bank_width $bank_height $bank_pitch $channel] \
  [format "partition origins on a grid of %.3f x %.3f um" $grid_x $grid_y] \
  [format "west spine %.3f um, east spine %.3f um, column from %.3f um, north strip %.3f um" $west $east $column_bottom $north] \
  [format "top cells %.1f um2 with scan twins, taps %.1f um2, free area %.1f um2" $top_cell_area $tap_area $free_area] \
  [format "utilization %.1f%% of the free area, %.1f%% of the core less partitions" \
    [expr {100 * ($top_cell_area + $tap_area) / $free_area}] [expr {100 * ($top_cell_area + $tap_area) / ($core_area - $bank_area)}]] \
  [format "second revision's die height %.3f um, pin line %.3f um, lanes' pins from %s um" $revision_height $pin_line [lmap value $lane_starts {format %.3f $value}]] \
  [format "regions: lanes %.3f um wide, merge control %.3f x %.3f um, staging from %.3f to %.3f um" $lane_strip $merge_width $merge_top $staging_low $staging_high]]
file mkdir $build/reports
set summary [open $build/reports/floorplan.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

write_db $build/floorplan.odb
write_def $build/floorplan.def
