# Final netlists

set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_DIR)
file mkdir $views
read_db $::env(VIEWS_ODB)

# Leave out cells without a signal pin (fill, decap and taps)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals [lmap pin [$master getMTerms] {expr {[$pin getSigType] ni {POWER GROUND}}}]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
puts "views: physical cells left out: [join $physical { }]"

# Write the netlist with and without supply pins
write_verilog -remove_cells $physical [file join $views $design.v]
write_verilog -include_pwr_gnd -remove_cells $physical [file join $views $design.pg.v]
puts "views: wrote $design.v and $design.pg.v"
