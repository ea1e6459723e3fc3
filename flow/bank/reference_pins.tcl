source flow/bank/settings.tcl
read_corner_views {slow typical fast}
read_db $bank_build/final.odb
foreach corner {slow typical fast} {
  read_spef -corner $corner $bank_build/abstract_$corner.spef
}
source flow/reference_pins.tcl
