# Path classes

# Name the stage of the read path that a path ends in
# The classes follow the read-path table of the Plan. Paths off the read
# path are named by their unit.
proc path_class {start end} {
  if {[regexp {^[^/.]+$} $start] || [regexp {^[^/.]+$} $end]} {
    return ports
  }
  if {[string match *.u_macro $start] || [string match *.u_macro $end]} {
    return "SRAM access"
  }
  if {[regexp {(ready|port_valid|res_data|res_valid|pv_data_q|src_data_q|rec_data_q)} $end]} {
    return ports
  }
  if {[string match u_window.read_data* $end] || [string match u_window.bank_* $end]} {
    return "SRAM access"
  }
  if {[string match u_align.* $end]} {
    return alignment
  }
  if {[regexp {u_lane\.(difference|row_sum|low8|high8|low16|high16|sad8|sad16)} $end]} {
    return "adder tree"
  }
  if {[regexp {u_lane\.(rate|product|cost|lambda)} $end] || [string match u_candgen.rate* $end]
      || [string match u_candgen.carry* $end]} {
    return rate
  }
  if {[string match u_result.* $end] || [string match *u_lane.* $end]} {
    return compare
  }
  if {[string match u_hash.* $end]} {
    return "hash sums"
  }
  return "other, [lindex [split $end .] 0]"
}
