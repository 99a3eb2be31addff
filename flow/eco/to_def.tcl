# A routed database as DEF, for the scratch copy of flow/eco/route_row.py
#
#   openroad -no_init -exit flow/eco/to_def.tcl
#
# Environment: ECO_IN (the database), ECO_OUT (the DEF)
read_db $::env(ECO_IN)
write_def $::env(ECO_OUT)
puts "to_def: done"
