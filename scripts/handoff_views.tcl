# Hand-off SDC, port list and pin order of one level in one mode
#
# Run by the flow's run target from make handoff, which sets the level's
# corners and Liberty files. HANDOFF_STAGE names the database and its
# parasitics, HANDOFF_MODE the mode, HANDOFF_SDC the level's constraints and
# HANDOFF_OUT the level's hand-off folder.

source $::env(SCRIPTS_DIR)/util.tcl

set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "handoff_views: mode $mode is neither func nor shift"
}
set stage $::env(HANDOFF_STAGE)
set level $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
file mkdir $out/logs

# Database and parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_spef $::env(RESULTS_DIR)/$stage.spef

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "handoff_views: the session's time unit is [sta::unit_scale time] s, and the tables are in ps"
}

# Constraints of the mode, as sign-off reads them
# The SDC takes its mode from SIGNOFF_MODE and counts port budgets from the
# built tree's mean arrival.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $out/logs/${level}_$mode.written.sdc

set sdc [open $out/${level}_$mode.sdc w]
puts $sdc "# $level, mode $mode (SIGNOFF_MODE=$mode), ps and fF"
puts $sdc "# Written by the timer from constraints/[file tail $::env(HANDOFF_SDC)] on the $stage database and"
puts $sdc "# parasitics. Port delays count from the register named by -reference_pin, whose clock"
puts $sdc "# arrives nearest the mean of the level's registers."
set written [open $out/logs/${level}_$mode.written.sdc]
puts -nonewline $sdc [read $written]
close $written
close $sdc

# Ports and their directions, for the budget table
set block [ord::get_db_block]
set ports [open $out/logs/${level}_ports.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $ports "[$bterm getName] [string tolower [$bterm getIoType]]"
}
close $ports

# Pin order, once per level
# Clockwise from the north-west corner: north edge west to east, east edge
# north to south, south edge east to west, west edge south to north.
if {$mode ne "func"} {
  puts "handoff_views: $level $mode written"
  exit
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "handoff_views: $name has [llength $boxes] pin shapes, where one was expected"
  }
  set box [lindex $boxes 0]
  set sides {}
  if {[$box yMax] == [$die yMax]} {
    lappend sides north
  }
  if {[$box xMax] == [$die xMax]} {
    lappend sides east
  }
  if {[$box yMin] == [$die yMin]} {
    lappend sides south
  }
  if {[$box xMin] == [$die xMin]} {
    lappend sides west
  }
  if {[llength $sides] != 1} {
    error "handoff_views: $name touches the edges {$sides} of the die"
  }
  set side [lindex $sides 0]
  set along [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set rank [dict get {north 0 east 1 south 2 west 3} $side]
  set key [expr {$side in {north west} ? $along : -$along}]
  lappend pins [list $rank $key $name [string tolower [$bterm getIoType]] $side \
    [[$box getTechLayer] getName] [expr {double($along) / $dbu}] \
    [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
}

set table [open $out/${level}_pins.csv w]
puts $table "order,pin,direction,side,layer,position_um,width_um,height_um"
set order 0
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin rank key name direction side layer along width height
  puts $table [format "%d,%s,%s,%s,%s,%.3f,%.3f,%.3f" [incr order] $name $direction $side $layer $along $width $height]
}
close $table
puts "handoff_views: $level $mode written, [llength $pins] pins"
