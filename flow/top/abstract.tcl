source [file join [file dirname [info script]] settings.tcl]
set corner $::env(TOP_CORNER)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef

# the first library sets the units, so the partition's comes last
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BANK_[string toupper $corner]_LIB)
read_db $build/final.odb

# the neighbour drives the ports with its own cells, and the slow driver would count into every arc
set source [open $sdc]
set constraints [open $build/abstract_$corner.sdc w]
set skipping 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $constraints $line
  }
  if {$skipping && ![regexp {\\$} $line]} {
    set skipping 0
  }
}
close $source
close $constraints

# the routed top on its extracted wires and its built tree
source $rc_script
set ::clock_tree_built 1
read_sdc $build/abstract_$corner.sdc
set_propagated_clock [all_clocks]
load_extracted abstract_$corner

write_timing_model -library_name wib_top_$corner -cell_name wib_top $build/wib_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/wib_top.lef
}
