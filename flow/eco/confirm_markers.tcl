# Markers of the router's check in bands that its check finds again in a
# box of their own, for flow/eco/clean_rounds.sh
#
#   openroad -no_init -exit -threads N flow/eco/confirm_markers.tcl
#
# The check reports false markers at its own tiles' edges, and bands of
# 20 um put some of them on pairs of nets (in trial eco-n, a corner-spacing
# marker on M4 that came back at the same place after its net had been
# routed again, and that a check of any box of 5 or 2.5 um around it did
# not report). Each marker of ECO_MARKERS is checked again in a box of
# 2 * ECO_CONFIRM_UM (2.5 unless set) around its centre; it stands when that
# check reports a marker of the same rule, layer and nets whose box touches
# its own. ECO_OUT gets the markers that stand, in the router's format.
# Environment: ECO_IN (the routed database), ECO_MARKERS, ECO_OUT.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set half [expr {int([expr {[info exists ::env(ECO_CONFIRM_UM)] ? $::env(ECO_CONFIRM_UM) : 2.5}] * $units)}]
set handle [open $::env(ECO_MARKERS)]
set text [read $handle]
close $handle
set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\n?}
set markers [regexp -all -inline $pattern $text]
if {[llength $markers] / 8 != [regexp -all {violation type:} $text]} {
  puts "confirm_markers: [regexp -all {violation type:} $text] markers in $::env(ECO_MARKERS), [expr {[llength $markers] / 8}] read"
  exit 1
}
proc key {kind sources layer} {
  return [list [string trim $kind] [lsort [regexp -all -inline {net:\S+} $sources]] $layer]
}
set out [open $::env(ECO_OUT) w]
set kept 0
set index 0
foreach {all kind sources x1 y1 x2 y2 layer} $markers {
  set cx [expr {int(($x1 + $x2) / 2.0 * $units)}]
  set cy [expr {int(($y1 + $y2) / 2.0 * $units)}]
  set file $::env(ECO_OUT)-$index
  drt::check_drc -box [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]] -output_file $file
  if {![file exists $file]} {
    puts "confirm_markers: no report for the marker at $x1 $y1"
    exit 1
  }
  set handle [open $file]
  set found [regexp -all -inline $pattern [read $handle]]
  close $handle
  file delete $file
  set stands 0
  foreach {a k s fx1 fy1 fx2 fy2 l} $found {
    if {[key $k $s $l] eq [key $kind $sources $layer]
        && $fx1 <= $x2 + 0.001 && $x1 <= $fx2 + 0.001 && $fy1 <= $y2 + 0.001 && $y1 <= $fy2 + 0.001} {
      set stands 1
    }
  }
  puts "confirm_markers: [string trim $kind] on $layer at $x1 $y1 ([string trim $sources]): [expr {$stands ? {stands} : {not found again}}]"
  if {$stands} {
    puts -nonewline $out $all
    if {![string match *\n $all]} { puts $out "" }
    incr kept
  }
  incr index
}
close $out
puts "confirm_markers: $kept of [expr {[llength $markers] / 8}] markers stand"
puts "confirm_markers: done"
