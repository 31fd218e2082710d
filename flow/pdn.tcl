# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps of the core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps join the horizontal M6 and M8. Two of 0.544 um in every
# 12.5 um take under a tenth of the M7 tracks from the signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {6.25 - 0.544}] \
  -pitch 12.5 -offset 5.0

# Bump grid
# The package has a bump of each rail every 50 um, fixed to the die
# origin: VDD at (21.82 + 50i, 9.32 + 50j) and VSS at (34.32 + 50i,
# 34.32 + 50j). The mesh below is placed from the core origin, so it
# follows a change of the die or of the core margin.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_y [expr {[[$block getCoreArea] yMin] / $dbu}]

# Return the offset and first net of a mesh whose VSS straps run at
# vss_position + k * pitch, with VDD straps halfway between them. The
# remainders are taken in nanometres to keep them exact.
proc mesh_start {vss_position origin pitch} {
  set pitch_nm [expr {round($pitch * 1000)}]
  set half_nm [expr {$pitch_nm / 2}]
  set phase_nm [expr {round(($vss_position - $origin) * 1000) % $pitch_nm}]
  if {$phase_nm < $half_nm} {
    return [list -offset [expr {$phase_nm / 1000.0}] -starts_with GROUND]
  }
  return [list -offset [expr {($phase_nm - $half_nm) / 1000.0}] -starts_with POWER]
}

# Mesh on M8 and M9
# The kit's deck caps both layers at 2 um (M8.W.5, M9.W.5), so the mesh
# gains metal by count, not by width. M9 keeps one strap of each rail
# every 25 um, which puts every bump column on a strap of its own net.
# M8 has no bumps and takes one strap of each rail every 12.5 um, so the
# current of a VDD bump reaches a VDD strap on M8 within 6.25 um of the
# bump centre, not 12.5 um.
set mesh_width 2.0
set m9_pitch 25.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width \
  -spacing [expr {$m9_pitch / 2 - $mesh_width}] -pitch $m9_pitch \
  {*}[mesh_start 34.32 $core_x $m9_pitch]
set m8_pitch 12.5
add_pdn_stripe -grid core -layer M8 -width $mesh_width \
  -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch \
  {*}[mesh_start 9.32 $core_y $m8_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts of the upper vias wider than the LEF asks. At the LEF's
# spacing the V6 arrays break the deck's 45 nm rule, and the V8 arrays
# fail the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Straps over the macros' M4 supply pins
# A macro's signal pins line one edge, and the wires that leave them climb
# to M5 right there: keep the M5 straps of the 256x256 macros 2.6 um or
# more off both edges. The last strap of the hash table already stands
# 3.5 um off its pin edge. M6 is the only horizontal signal layer over a
# macro, and the write bus and the west streams cross the macros on it,
# so the macros take their own M6 straps at twice the core pitch, in
# place of the core's, or at IBC_MACRO_M6_PITCH where a level sets it.
set macro_m6_pitch 10.8
if {[info exists ::env(IBC_MACRO_M6_PITCH)] && $::env(IBC_MACRO_M6_PITCH) ne ""} {
  set macro_m6_pitch $::env(IBC_MACRO_M6_PITCH)
}
foreach {grid cells offset} {
  banks fakeram7_256x256 2.7
  hash_table fakeram7_2048x39 0.3
} {
  define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_m6_pitch \
    -offset 0.513
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

puts "pdn: M1 and M2 rails, M5 and M6 straps at 5.4 um (M6 at $macro_m6_pitch over the macros),\
  M7 at 12.5 um, M8 at $m8_pitch um and M9 at $m9_pitch um, $mesh_width um wide"
