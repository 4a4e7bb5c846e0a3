# Copy of the routed lane in which flop 100 of scan chain 3 is clocked late

set chain 3
set position 100
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}

read_db build/ppu_lane/final.odb
set block [ord::get_db_block]

# Flop from the chain list
set input [open build/ppu_lane/scan_chains.txt]
set current -1
set flops {}
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+):} $line -> current]} {
    continue
  }
  if {$current == $chain && [regexp {^  (\S+)\s+(\S+)} $line -> domain name] && $domain ne "lockup"} {
    lappend flops $name
  }
}
close $input
set flop [$block findInst [lindex $flops $position]]
if {$flop eq "NULL"} {
  puts "no flop $position in chain $chain"
  exit 1
}

# Delay cells between the flop and its clock net
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set location [$flop getLocation]
set i 0
foreach master $delay_cells {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] late_clock_$i]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_${i}_x]
  [$cell findITerm X] connect $net
  incr i
}
$clock_pin disconnect
$clock_pin connect $net
puts "[$flop getName]: $delay_cells ahead of its clock pin"
write_db $::env(OUTPUT)
