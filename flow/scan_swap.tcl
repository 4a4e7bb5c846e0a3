# Scan flops in place of the plain ones, with scan_en on SCE

source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins [$master getName]]]

  # Same name, place and nets on the new master
  set name [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setOrigin {*}$origin
  $inst setPlacementStatus $status
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  # SCD stays open until the chains are stitched after placement.
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

save_stage 3_scan
