# Layout for the views

set layout $::env(VIEWS_LAYOUT)
if {![file exists $layout]} {
  error "views: no layout at $layout"
}

# Read a DEF with its LEFs, else the database
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_def $layout

  # Give the cuts the resistance that the flow's database holds, in ohms.
  # The kit's LEF has none, and the extraction rules hold none either.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
} else {
  read_db $layout
}
puts "views: read $layout, [llength [[ord::get_db_block] getInsts]] instances"
