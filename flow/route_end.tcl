# After detailed routing

# Repair hold on the extracted wires, then rename the nets that a repair
# left with a port's name
source [file join [file dirname [info script]] hold_fix.tcl]
source [file join [file dirname [info script]] port_net_names.tcl]
