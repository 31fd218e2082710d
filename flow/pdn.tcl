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

# Mesh on M8 and M9, one strap of each rail every 25 um, so that a bump
# every 50 um of each rail lands on a strap of its own net
set mesh_pitch 25.0
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset 5.0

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
# place of the core's.
foreach {grid cells offset} {
  banks fakeram7_256x256 2.7
  hash_table fakeram7_2048x39 0.3
} {
  define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

puts "pdn: M1 and M2 rails, M5 and M6 straps at 5.4 um (M6 at 10.8 over the macros),\
  M7 at 12.5 um, M8 and M9 mesh at $mesh_pitch um"
