# The router's own rule check over a whole routed database, in bands
#
#   openroad -no_init -exit -threads N flow/eco/check_markers.tcl
#
# Environment: ECO_IN (a routed database), ECO_OUT (the marker report, in
# the router's format), ECO_BAND_UM (the height of a band, 20 unless set).
# One check over the whole row partition took more than 20 GB and was
# stopped by the kernel; a band of 20 um took 9 GB. A marker on a band's
# edge can appear twice; flow/eco/new_markers.py reads each once.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set band [expr {int([expr {[info exists ::env(ECO_BAND_UM)] ? $::env(ECO_BAND_UM) : 20}] * $units)}]
set out [open $::env(ECO_OUT) w]
set bands 0
for {set y [$die yMin]} {$y < [$die yMax]} {incr y $band} {
  set top [expr {min($y + $band, [$die yMax])}]
  set file $::env(ECO_OUT)-band$bands
  drt::check_drc -box [list [$die xMin] $y [$die xMax] $top] -output_file $file
  if {![file exists $file]} {
    puts "check_markers: no report for the band from $y to $top"
    exit 1
  }
  set handle [open $file]
  puts -nonewline $out [read $handle]
  close $handle
  file delete $file
  incr bands
}
close $out
puts "check_markers: $bands bands of [$die xMax] by [expr {$band / $units}] um checked"
puts "check_markers: done"
