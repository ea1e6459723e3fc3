source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef
read_db $build/eco.odb

# every gap of every row gets filler, taps stay where they are
# decaps take the wide gaps, as three quarters of the core outside the partitions is empty: with one-site
# fillers alone the routed top held 1.39 million fill instances and its database grew from 244 to 569 MB
set decap_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
