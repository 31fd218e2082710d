# Placed netlist and DEF

set placed_db $::env(PLACED_ODB)
puts "export_placed: reading $placed_db"
read_db $placed_db

write_verilog $::env(PLACED_NETLIST)
write_def $::env(PLACED_DEF)
puts "export_placed: wrote $::env(PLACED_NETLIST) and $::env(PLACED_DEF)"
