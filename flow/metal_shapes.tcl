# Shapes of a metal-only change's held masks

# Wires, vias and fill on the upper layers, which the change must leave as
# they are
proc upper_shapes {} {
  global block metal_eco_held_layers
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set itr [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $itr begin [$net getWire]
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layers [lmap layer [list [$via getTopLayer] [$via getBottomLayer]] {$layer getName}]
          set name [$via getName]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
          set name wire
        }
        foreach layer $layers {
          if {$layer in $metal_eco_held_layers} {
            lappend shapes [list $layer [$net getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            break
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend shapes [list $layer [$net getName] special [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

