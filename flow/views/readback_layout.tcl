# Abstract and netlist read-back

set design $::env(VIEWS_DESIGN)

# Read the kit, the macros and the abstract
# The read-back times nothing, so no Liberty is read.
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(VIEWS_MACRO_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)

# Link the netlist
# A master that no LEF holds stops the link.
read_verilog $::env(VIEWS_NETLIST)
link_design $design
set block [ord::get_db_block]
puts "readback: [llength [$block getInsts]] instances and [llength [$block getBTerms]] ports linked"

# Find every instance pin that the netlist connects on its master
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq "NULL"} {
    incr unplaced
  }
}

# Find every supply pin connected where the netlist carries supplies
set floating {}
set supplied [expr {[llength [lsearch -all -inline [lmap port [$block getBTerms] {$port getSigType}] POWER]] > 0}]
if {$supplied} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Compare the abstract's pins with the netlist's ports
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "readback: the abstract holds no macro $design"
}
set lef_pins [dict create]
set shapeless {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [$mterm getIoType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {$shapes == 0} {
    lappend shapeless [$mterm getName]
  }
}
set missing {}
set turned {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
  } elseif {[dict get $lef_pins $name] ne [$port getIoType]} {
    lappend turned $name
  }
  dict unset lef_pins $name
}
set extra {}
dict for {name direction} $lef_pins {
  if {$supplied || [[$master findMTerm $name] getSigType] ni {POWER GROUND}} {
    lappend extra $name
  }
}

# Count the obstruction layers
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "readback: abstract $design [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
  [llength [$master getMTerms]] pins, obstructions on [join $obstructed { }]"

# Report and judge
set failed 0
foreach {label names} [list "netlist ports without a pin in the abstract" $missing \
  "pins whose direction differs" $turned "abstract pins without a port" $extra \
  "pins without a shape" $shapeless "supply pins left open" $floating] {
  if {[llength $names]} {
    puts "readback: [llength $names] $label: [lrange $names 0 19]"
    set failed 1
  }
}
if {$unplaced} {
  puts "readback: $unplaced instances without a master"
  set failed 1
}
if {![llength $obstructed]} {
  puts "readback: the abstract has no obstruction"
  set failed 1
}
if {$failed} {
  puts "readback: FAIL $::env(VIEWS_LEF) with $::env(VIEWS_NETLIST)"
  exit 1
}
puts "readback: PASS $::env(VIEWS_LEF) with $::env(VIEWS_NETLIST)"
