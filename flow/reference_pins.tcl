# calls of the helper in the constraints
set sdc $::env(REFERENCE_SDC)
set pins_file $::env(REFERENCE_PINS)
set channel [open $sdc]
set calls [regexp -all -inline -line {^set (\S+) \[at_mean_arrival (\S+)\]$} [read $channel]]
close $channel
if {![llength $calls]} {
  error "$sdc calls no at_mean_arrival"
}

# read as the flow reads the constraints once the tree stands
set ::clock_tree_built 1
read_sdc $sdc

# one line a call: the variable, its clock and the chosen pin
set record [open $pins_file.new w]
foreach {line variable clock} $calls {
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {[lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock || $at < 0} {
    error "$sdc: $variable holds '$words', no reference pin of $clock"
  }
  puts $record "$variable $clock [get_full_name [lindex $words $at+1]]"
}
close $record
file rename -force $pins_file.new $pins_file
