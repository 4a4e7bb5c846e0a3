# Scan chains, stitched by location after the first global placement

source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Clock domains
# A clock pin is traced back through buffers, inverters, clock gates and the
# functional side of the clock muxes to the port that drives it.
set follow_pin {
  sg13g2_buf_* A sg13g2_inv_* A sg13g2_dlygate* A
  sg13g2_slgcp_1 CLK sg13g2_lgcp_1 CLK sg13g2_mux2_* A0
}
proc clock_source {net} {
  global follow_pin source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set source [$net getName]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach {pattern pin} $follow_pin {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set upstream [[$inst findITerm $pin] getNet]
        if {$upstream ne "NULL"} {
          set source [clock_source $upstream]
        }
        break
      }
    }
  }
  set source_of($net) $source
  return $source
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
    set domain($inst) [clock_source [pin_net $inst CLK]]
  }
}

# Synchronizer first stages
# Named stage[0] in the synchronizer wrappers, or fed straight from a flop of
# another domain. Each is chained right before the flop that reads its Q.
foreach inst $flops {
  set d_net [pin_net $inst D]
  set first_stage [regexp {\.stage\[0\]} [string map {\\ {}} [$inst getName]]]
  if {$d_net ne "NULL"} {
    foreach iterm [$d_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [info exists domain($driver)] && $domain($driver) ne $domain($inst)} {
        set first_stage 1
      }
    }
  }
  if {!$first_stage} {
    continue
  }
  set q_net [pin_net $inst Q]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach iterm [$q_net getITerms] {
    set reader [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [info exists domain($reader)] && $domain($reader) eq $domain($inst)} {
      set second_stage($inst) $reader
      set first_stage_of($reader) $inst
      break
    }
  }
}

# Trunk taps
# At the top, clk_core reaches the registers from five taps of its trunk.
# The flops near each tap are chained together, so that each chain covers a
# compact stretch, with a lock-up latch at each change of tap. Placement
# still moves flops from one tap's reach to another's, and the trunk hangs
# each flop on the tap where it ends up, so links between taps remain. The
# trunk matches the taps to within 0.05 ns for them.
foreach inst $flops {
  set class($inst) $domain($inst)
}
if {[info exists scan_tap_domain]} {
  source flow/core_taps.tcl
  set tap_ys [core_tap_ys]
  foreach inst $flops {
    if {$domain($inst) ne $scan_tap_domain} {
      continue
    }
    # A synchronizer's second stage goes with its first.
    set leader [expr {[info exists first_stage_of($inst)] ? $first_stage_of($inst) : $inst}]
    set box [$leader getBBox]
    set tap [nearest_tap [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $tap_ys]
    odb::dbIntProperty_create $inst core_tap $tap
    set class($inst) "$scan_tap_domain [lindex $tap_names $tap]"
  }
}

# Order
# Flops are taken by domain in the order of the settings, each domain in a
# snake over horizontal bands, and the sequence is then cut into equal
# chains. The bands are narrow, so each chain covers a compact stretch.
set domains [lsort -unique [lmap inst $flops {set domain($inst)}]]
set ordered_domains [concat [lmap name $domain_order {expr {[lsearch $domains $name] >= 0 ? $name : [continue]}}] \
  [lmap name $domains {expr {[lsearch $domain_order $name] < 0 ? $name : [continue]}}]]
set ordered_classes {}
foreach name $ordered_domains {
  if {[info exists scan_tap_domain] && $name eq $scan_tap_domain} {
    foreach tap $tap_names {
      lappend ordered_classes "$name $tap"
    }
  } else {
    lappend ordered_classes $name
  }
}
set die [$block getDieArea]
set band [expr {max(1, ([$die yMax] - [$die yMin]) / (4 * $scan_chains))}]

set sequence {}
foreach name $ordered_classes {
  set keyed {}
  foreach inst $flops {
    if {$class($inst) ne $name} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    if {[info exists taken($inst)] || [info exists first_stage_of($inst)]} {
      continue
    }
    lappend sequence $inst
    set taken($inst) 1
    if {[info exists second_stage($inst)] && ![info exists taken($second_stage($inst))]} {
      lappend sequence $second_stage($inst)
      set taken($second_stage($inst)) 1
    }
  }
}

# Cut into chains
# A chain ends on no synchronizer stage (a first or second stage found above,
# or any stage of the synchronizer wrappers), since its scan output would
# then read a synchronizer in func mode. The sequence's last flop is a plain one of the
# same domain, moved there from further up.
proc synchronizer_stage {inst} {
  global second_stage first_stage_of
  if {[info exists second_stage($inst)] || [info exists first_stage_of($inst)]} {
    return 1
  }
  return [regexp {\.stage\[[0-9]+\]} [string map {\\ {}} [$inst getName]]]
}
set last [lindex $sequence end]
if {[synchronizer_stage $last]} {
  for {set i [expr {[llength $sequence] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $sequence $i]
    if {$class($inst) ne $class($last)} {
      error "scan: $class($last) has no flop outside its synchronizers to end the last chain"
    }
    if {![synchronizer_stage $inst]} {
      set sequence [concat [lreplace $sequence $i $i] [list $inst]]
      break
    }
  }
}

# A chain also ends in the last domain of the order, against which func mode
# times the scan outputs. Where the cut falls among the other domains' flops,
# the next flop of that domain moves up to end the chain.
proc last_domain {inst} {
  global class ordered_domains
  return [expr {[lindex $class($inst) 0] eq [lindex $ordered_domains end]}]
}

set chains {}
set start 0
set total [llength $sequence]
for {set k 0} {$k < $scan_chains} {incr k} {
  set end [expr {$k == $scan_chains - 1 ? $total - 1 : int(round(($k + 1) * double($total) / $scan_chains)) - 1}]
  while {$end < $total - 1 && [synchronizer_stage [lindex $sequence $end]]} {
    incr end
  }
  if {![last_domain [lindex $sequence $end]]} {
    for {set i [expr {$end + 1}]} {$i < $total} {incr i} {
      set inst [lindex $sequence $i]
      if {[last_domain $inst] && ![synchronizer_stage $inst]} {
        set sequence [linsert [lreplace $sequence $i $i] [expr {$end + 1}] $inst]
        incr end
        break
      }
    }
  }
  lappend chains [lrange $sequence $start $end]
  set start [expr {$end + 1}]
}

# Chain heads
# The lane's chains start at its scan_in pins. At the top they start behind
# the last lane, whose scan_out pins drove the top's scan_out until now.
proc scan_head {k} {
  global block scan_after_block
  if {$scan_after_block eq ""} {
    return [list [[$block findBTerm "scan_in\[$k\]"] getNet] "scan_in\[$k\]"]
  }
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_after_block} {
      lappend lanes [list [$inst getName] $inst]
    }
  }
  set last [lindex [lsort -dictionary -index 0 $lanes] end 1]
  return [list [[$last findITerm "scan_out\[$k\]"] getNet] "[$last getName]/scan_out\[$k\]"]
}

# Stitching
# A lock-up latch on the launching clock, with its reset tied off, goes in
# at every change of domain or tap. It stands beside the launching flop and
# takes its tap.
set tie_master [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster $lockup_cell]
set latch_count 0

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc place_beside {inst neighbour} {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set report [open $level_dir/scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  lassign [scan_head $k] head head_name

  # The loads of the head move to the chain's tail
  set old_iterms {}
  set old_bterms {}
  foreach iterm [$head getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend old_iterms $iterm
    }
  }
  foreach bterm [$head getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend old_bterms $bterm
    }
  }
  foreach iterm $old_iterms {
    $iterm disconnect
  }
  foreach bterm $old_bterms {
    $bterm disconnect
  }
  if {$old_bterms ne ""} {
    $head rename "scan_head_$k"
  }

  set previous_net $head
  set previous_clock NULL
  set previous_inst ""
  set previous_domain ""
  set lines {}
  set chain_domains {}
  foreach inst $chain {
    if {$previous_inst ne "" && $class($inst) ne $class($previous_inst)} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$latch_count"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${k}_$latch_count"]
      # Nets take a suffix, since the netlist reader of sign-off refuses a
      # net that shares its instance's name.
      set tie_net [new_net "scan_lockup_tie_${k}_${latch_count}_hi"]
      set latch_net [new_net "scan_lockup_${k}_${latch_count}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      place_beside $latch $previous_inst
      place_beside $tie $previous_inst
      set tap [odb::dbIntProperty_find $previous_inst core_tap]
      if {$tap ne "NULL"} {
        odb::dbIntProperty_create $latch core_tap [$tap getValue]
      }
      lappend lines "  lockup   [$latch getName] on $class($previous_inst)"
      set previous_net $latch_net
      incr latch_count
    }
    [$inst findITerm SCD] connect $previous_net
    set q_net [pin_net $inst Q]
    if {$q_net eq "NULL"} {
      set q_net [new_net "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $q_net
    }
    lappend lines "  [format %-8s $domain($inst)] [$inst getName]"
    if {$domain($inst) ne $previous_domain} {
      lappend chain_domains $domain($inst)
    }
    set previous_net $q_net
    set previous_clock [pin_net $inst CLK]
    set previous_inst $inst
    set previous_domain $domain($inst)
  }

  foreach iterm $old_iterms {
    $iterm connect $previous_net
  }
  foreach bterm $old_bterms {
    $bterm connect $previous_net
  }
  set tail [concat [lmap iterm $old_iterms {[$iterm getInst] getName}] [lmap bterm $old_bterms {$bterm getName}]]
  puts $report "chain $k: [llength $chain] flops, from $head_name to $tail, domains $chain_domains"
  puts $report [join $lines \n]
}
close $report
puts "scan: [llength $flops] flops in $scan_chains chains, $latch_count lock-up latches added"

global_connect
source flow/checks.tcl
write_verilog $level_dir/5_2_scan_stitch.v
save_stage 5_2_scan_stitch
