# Repair buffer chains

# Remove the chains of single-load rebuffer cells that repair_timing strings
# on some nets, and return how many went. Name each cell to remove_buffers,
# because with an empty list it strips every buffer, the clock tree too.
proc remove_buffer_chains {} {
  set single {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [file tail [$inst getName]]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && ![$net getBTermCount]} {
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
  puts "chains: [llength $chained] chained repair buffers removed"
  if {[llength $chained]} {
    remove_buffers {*}[lmap name $chained {sta::find_instance $name}]
  }
  return [llength $chained]
}
