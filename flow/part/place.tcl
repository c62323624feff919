# Force partition placement repair

source flow/common/open.tcl
source flow/common/regions.tcl

open_stage $::env(PART_IN)
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep sg13g2_buf_1 out of repair. Its fanout trees took 0.3 to 0.47 ns a
# stage on the worst paths.
set_dont_use sg13g2_buf_1

# buffer ports, repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize ahead of timing repair, because the repair buffers overlap other
# cells until then and legalizing them afterwards cost 0.74 ns of slack.
join_regions
detailed_placement

# repair setup
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Strip the chains of single-load buffers that repair_timing strings on some
# nets (75 in a row on one accumulator path), and repair those paths again
# without buffering.
set single {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [file tail [$inst getName]]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && ![[[$inst getFirstOutput] getNet] getBTermCount]} {
    dict set single [$inst getName] [[lindex $loads 0] getName]
  }
}
set chained {}
dict for {name load} $single {
  if {[dict exists $single $load]} {
    lappend chained $name $load
  }
}
set chained [lsort -unique $chained]
puts "place: [llength $chained] chained repair buffers removed"
if {[llength $chained]} {
  remove_buffers {*}[lmap name $chained {sta::find_instance $name}]
  repair_timing -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,clone,split
}

# legalize
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $::env(PART_OUT)
