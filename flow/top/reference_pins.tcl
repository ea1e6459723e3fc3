source [file join [file dirname [info script]] settings.tcl]
read_corner_views {slow typical fast}
read_db $build/final.odb
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/abstract_$corner.spef
}
source flow/reference_pins.tcl
