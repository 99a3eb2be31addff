# Instance names and masters of a database, one a line, for flow/eco/cones.py
read_db $::env(ECO_DATABASE)
set out [open $::env(ECO_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
