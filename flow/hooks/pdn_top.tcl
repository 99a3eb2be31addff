# Top power grid: the partition grid, then M7 onto the partitions' M6 pins and an M8/M9 mesh

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
# The block is fed at bump sites along the M9 straps, its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 at the partitions' M6 pitch: the top feeds a partition only where M7
# crosses its M6 straps, and at twice this pitch the drop inside u_row3
# read 2.82% (the row alone, fed along its whole straps, 0.99%)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
# M8 and M9 at the deck's widest (2 um) and four times the density: at
# 1.6 um every 21.6 um they took half of the drop at the row partitions'
# pins (2.60% of 2% allowed), from the bumps 25 um along each M9 strap and
# across M8 to the straps between the bump columns.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the deck's cut spacing (V6.S.1-2-3), and
# its V8 arrays the GDS wires, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps drop onto their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {gcd_row gcd_outer} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Stash SRAMs: supply pins on M4 under the core's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
