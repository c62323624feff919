# Region membership for new cells

# Add every ungrouped cell that lies in a region to that region's group.
# Repair and clock buffers join no group, and the detailed placer would
# otherwise push them out of the region, far from their loads.
proc join_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set joined 0
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![$inst isPlaced]} {
        continue
      }
      # port buffers sit on the die edge, outside every row
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "regions: $joined cells joined their region's group"
}
