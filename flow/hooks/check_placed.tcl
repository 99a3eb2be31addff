# Placed database against the flow's hard rules

# The flow stops here on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro, an unconnected supply pin or too many SLVT cells.

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures {}

# Constraints
# The SDC is read again from its source, since the flow's copy has already
# dropped any name that matched nothing.
utl::teeStringBegin
source $::env(LEVEL_SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches nothing|no match} $line]} {
    lappend failures "SDC: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> count]} {
  lappend failures "$count unconstrained endpoints"
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  foreach other $macros {
    set with [$other getBBox]
    set width [expr {min([$box xMax], [$with xMax]) - max([$box xMin], [$with xMin])}]
    set height [expr {min([$box yMax], [$with yMax]) - max([$box yMin], [$with yMin])}]
    if {$other ne $macro && $width > 0 && $height > 0} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# Supplies
# Cells that placement added are joined to the rails first, by the grid's
# own rules; whatever those rules miss stays unconnected and fails.
global_connect
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

# Vt mix
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
utl::info FLW 921 [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 28.0} {
  lappend failures [format "SLVT is %.1f%% of cells, over the specification's 28%%" $slvt_share]
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  utl::error FLW 920 "[llength $failures] placement checks failed"
}
utl::info FLW 922 "Placement checks passed: constraints, [llength $macros] macros, supplies"
