# Revision cells beside each other

set block [ord::get_db_block]

# Each bit's tie-high cell has no load, so placement left it anywhere. It
# goes beside the bit's tie-low cell, and both stay as they are from here.
set revision_bits 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match *u_revision.g_bit*.u_low $name]} {
    continue
  }
  set partner [$block findInst [string map {u_low u_high} [$inst getName]]]
  if {$partner eq "NULL"} {
    error "spares: $name has no tie-high partner"
  }
  set box [$inst getBBox]
  $partner setLocation [expr {[$box xMax]}] [$box yMin]
  $partner setPlacementStatus PLACED
  foreach cell [list $inst $partner] {
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  incr revision_bits
}
if {$level eq "borage_ppu" && $revision_bits != 8} {
  error "spares: found $revision_bits revision bits, not 8"
}

puts "revision cells: $revision_bits bits"
