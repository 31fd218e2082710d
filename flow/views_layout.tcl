# Abstract and netlist

source [file join [file dirname [info script]] views_read.tcl]

# Write the abstract with the pins on their layers
write_abstract_lef $::env(VIEWS_LEF)
puts "views: wrote $::env(VIEWS_LEF)"

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "views: wrote $::env(VIEWS_NETLIST) without [llength $physical] physical-only masters"
