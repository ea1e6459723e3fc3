source [file join [file dirname [info script]] settings.tcl]
read_views slow
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $pin_layer $pin_layer_adjustment
global_route -allow_congestion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set out [open $::env(CONGESTION_REPORT) w]
puts $out "global route of $::env(CONGESTION_DEF)"

# the register files and what crosses them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::fit
foreach layer {M5 M6} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  set dump $::env(CONGESTION_PREFIX)_$layer.csv
  gui::dump_heatmap Routing $dump
  save_image -area $area -width 1600 $::env(CONGESTION_PREFIX)_$layer.png

  foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]

    # nets with a guide over the macro on this layer
    set nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach guide [$net getGuides] {
        set g [$guide getBox]
        if {[[$guide getLayer] getName] eq $layer && [$g xMin] < [$box xMax] && [$g xMax] > [$box xMin] \
            && [$g yMin] < [$box yMax] && [$g yMax] > [$box yMin]} {
          incr nets
          break
        }
      }
    }

    # usage of the gcells that lie wholly over the macro
    set values {}
    set in [open $dump]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line ,] gx0 gy0 gx1 gy1 value
      if {$gx0 >= $x0 && $gx1 <= $x1 && $gy0 >= $y0 && $gy1 <= $y1} {
        lappend values $value
      }
    }
    close $in
    if {[llength $values] == 0} {
      error "congestion: no gcell of the $layer map lies over [$inst getName]"
    }
    set values [lsort -real $values]
    set full [llength [lsearch -all -real -exact $values 100.0]]
    puts $out [format "%s %s nets %d gcells %d mean %.1f%% median %.1f%% max %.1f%% full %d" \
      [$inst getName] $layer $nets [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [lindex $values [expr {[llength $values] / 2}]] [lindex $values end] $full]
  }
}
close $out
exit
