# second revision: the north share of the die's height goes to the neighbour above, and the pins, the
# spines and the column's origin are the first revision's, read from its floorplan
set second_revision 1

# the top row of VSS bumps (y = 450 um) is off the shorter die, so bank 7 draws its VSS current from the
# row at y = 400 um, most of it along the M8 mesh; from 340 um up, the mesh gives three straps of every
# four to VSS (bank 7 read 2.56% of VSS drop with pairs there, run 015)
set ground_band_from 340.0

# the sign-off extraction read 7 ps less hold at FF than the ECO's own on the crossing from the register
# block's STALL write to the stall counters (+4.4 ps in the flow, -2.7 ps at sign-off), so the ECO repairs
# hold to a wider margin
set eco_hold_margin 10

# die, origin of bank 0 and every signal pin of the first revision's DEF, in database units
proc read_first_revision {path} {
  global first_die first_origin first_pins dbu
  set channel [open $path]
  set first_pins [dict create]
  set first_origin {}
  set section ""
  set statement ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $dbu} {
      error "$path has $units units a micrometre, the design $dbu"
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      set first_die [list $x1 $y1 $x2 $y2]
    }
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|PINS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} continue
    append statement " " [string trim $line]
    if {![string match "*;" $statement]} continue
    if {$section eq "COMPONENTS"} {
      regexp {^ *- u_bank0 \S+ \+ \w+ \( (-?\d+) (-?\d+) \)} $statement -> x y
      if {[info exists x]} {
        set first_origin [list $x $y]
        unset x
      }
    } elseif {![regexp {\+ USE (POWER|GROUND)} $statement]} {
      if {![regexp {^ *- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$} \
        $statement -> name layer dx1 dy1 dx2 dy2 status x y orient]} {
        error "$path: a pin statement that is not one placed box: $statement"
      }
      if {[regexp -all {\+ LAYER} $statement] != 1 || $orient ne "N"} {
        error "$path: pin $name has several shapes or is turned ($orient)"
      }
      dict set first_pins $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
    set statement ""
  }
  close $channel
  if {![info exists first_die] || ![llength $first_origin] || ![dict size $first_pins]} {
    error "$path has no die, no u_bank0 or no pins"
  }
}

# each pin on the first revision's layer and box; north pins move south by the height given up, and
# every other pin must lie below the pin line
proc copy_first_pins {shift pin_line} {
  global block tech first_die first_pins lane_starts bank_count
  lassign $first_die die_x1 die_y1 die_x2 die_y2
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  if {[lsort $names] ne [lsort [dict keys $first_pins]]} {
    error "the ports differ from the first revision's pins"
  }
  set lane_low [dict create]
  set moved 0
  foreach name $names {
    lassign [dict get $first_pins $name] layer_name x1 y1 x2 y2
    if {$y2 >= $die_y2} {
      incr y1 -$shift
      incr y2 -$shift
      incr moved
    } elseif {($y1 + $y2) / 2 > $pin_line} {
      error "pin $name of the first revision lies above the pin line"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    if {[regexp {^park(\d+)_} $name -> lane]} {
      set centre [expr {($y1 + $y2) / 2}]
      if {![dict exists $lane_low $lane] || $centre < [dict get $lane_low $lane]} {
        dict set lane_low $lane $centre
      }
    }
  }
  set lane_starts {}
  for {set lane 0} {$lane < $bank_count} {incr lane} {
    lappend lane_starts [um [dict get $lane_low $lane]]
  }
  puts "copy_first_pins: [llength $names] pins, $moved on the north edge moved by [um $shift] um"
}
