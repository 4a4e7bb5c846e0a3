# Lock-up latches for scan links that the clock tree makes late
#
# Within one clock domain a chain needs no latch as long as no flop is
# clocked more than 0.3 ns after the flop that shifts into it (Borage-PPU
# specification, Test). Stitching comes before the tree, so the arrivals are
# known only later. Each link launched by a flop is timed at the slow corner,
# and a link whose capturing flop is clocked later than its launching flop by
# more than the limit gets a lock-up latch on the clock leaf nearest the
# capturing flop that has room under the fanout limit and a clock no later
# than the launching flop's plus 0.05 ns, placed beside that leaf's driver,
# so that the clock's branch to the latch stays short. A latch beside the
# capturing flop on the launching flop's own leaf put 0.38 ns of slew on its
# clock pin at the typical corner, against sign-off's 0.15 ns, and 0.17 ns on
# a nearby leaf; placed beside the launching flop, the 125 MHz top's detailed
# route left an open. It runs twice: once the tree is built, on
# the placement's wires, and again on the routed top's extraction before the
# repair on routed wires, since the routes moved some links by 0.13 ns. The
# latches are named by the stage (scan_late_lockup_N, scan_route_lockup_N),
# apart from the stitching's latches at changes of domain, since these stay
# inside one clock and are timed as such in every mode. The links and the
# latches are listed in LEVEL/6_cts_lockups.txt and LEVEL/7_3_lockups.txt.
#
# A leaf is taken only if its driver lies within scan_latch_reach of the
# capturing flop. A latch further away hangs a long wire on each side of
# it, and one 2.6 mm from its flop in a channel left the 125 MHz top's
# link 2.1 ns short. A link with no leaf in reach keeps no latch if it is
# within the specification's 0.3 ns. Otherwise its latch hangs on the
# launching flop's own leaf, beside that leaf's driver: the APB's read
# registers in the north margin, clocked from the latest tap, had no early
# enough leaf within 600 um of them on the 125 MHz top's routes. Where that
# leaf already drives the fanout limit, as the release grade's command copy
# did, a twin of its buffer on the same branch clocks the latch alone.

proc scan_late_driver {iterm} {
  # The flop that launches into a scan input, through buffers, delay cells
  # and inverters; empty where a latch, a port or a block pin drives it
  for {set steps 0} {$steps < 32} {incr steps} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      set iterm [$inst findITerm A]
      continue
    }
    if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
      return $inst
    }
    return ""
  }
  return ""
}

proc scan_late_split_leaf {leaf name} {
  # A copy of the leaf's buffer beside it, on the same input, with a net of
  # its own for the latch
  global max_fanout
  set block [ord::get_db_block]
  set driver [[$leaf getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  if {[llength [$input getITerms]] - 1 >= $max_fanout} {
    error "scan_late: no room for a latch's clock buffer under [$input getName]"
  }
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  set box [$driver getBBox]
  $twin setLocation [$box xMin] [$box yMin]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_x]
  $net setSigType CLOCK
  set rule [$leaf getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  [$twin findITerm X] connect $net
  return $net
}

proc scan_late_clock_net {launch capture reach} {
  # The clock net for a latch beside the capturing flop: among the leaves
  # under the launching flop's root (through buffers) with room under the
  # fanout limit and a clock no later than the launching flop's plus 0.05 ns,
  # the one whose driver is nearest the capturing flop, so that the branch to
  # the latch stays short and the latch still closes before the launching
  # flop's next bit arrives.
  global max_fanout
  set net [[$launch findITerm CLK] getNet]
  set latest [expr {[get_property [get_pins [$launch getName]/CLK] arrival_max_rise] + 0.05}]
  set root $net
  for {set steps 0} {$steps < 64} {incr steps} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  lassign [$capture getLocation] fx fy
  set best NULL
  set best_distance 1e18
  set queue [list $root]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set below [[$inst findITerm X] getNet]
        if {$below ne "NULL"} {
          lappend queue $below
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        incr sinks
      }
    }
    set driver [$current getFirstOutput]
    if {$sinks == 0 || $driver eq "NULL" || [llength [$current getITerms]] - 1 >= $max_fanout} {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    if {$arrival > $latest} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs(double($x) - $fx) + abs(double($y) - $fy)}]
    if {$distance <= $reach && $distance < $best_distance} {
      set best $current
      set best_distance $distance
    }
  }
  return $best
}

# prefix names the latches and report the list in LEVEL; with estimate
# set, the wires are estimated from the placement, and otherwise the
# parasitics already read are used.
proc scan_late_lockups {limit prefix report_name estimate} {
  global level_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch_master [$db findMaster $::lockup_cell]
  set tie_master [$db findMaster sg13g2_tiehi]
  if {$estimate} {
    estimate_parasitics -placement
  }

  set links {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set launch [scan_late_driver $scan_in]
    if {$launch eq ""} {
      continue
    }
    set late [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] \
      - [get_property [get_pins [$launch getName]/CLK] arrival_max_rise]}]
    if {$late > $limit} {
      lappend links [list $late $launch $inst]
    }
  }

  set report [open $level_dir/$report_name w]
  puts $report "Scan links clocked more than $limit ns late (slow corner, [expr {$estimate ? "placement wires" : "extracted wires"}])"
  set count 0
  set reach [expr {$::scan_latch_reach * [$block getDbUnitsPerMicron]}]
  foreach link [lsort -real -decreasing -index 0 $links] {
    lassign $link late launch capture
    set clock [scan_late_clock_net $launch $capture $reach]
    if {$clock eq "NULL" && $late <= $::scan_link_limit} {
      puts $report [format "%.3f ns  %s after %s: no leaf within %.0f um, left without a latch" $late \
        [$capture getName] [$launch getName] $::scan_latch_reach]
      continue
    }
    if {$clock eq "NULL"} {
      set clock [[$launch findITerm CLK] getNet]
      if {[llength [$clock getITerms]] - 1 >= $::max_fanout} {
        set clock [scan_late_split_leaf $clock "${prefix}_clock_$count"]
      }
    }
    set scan_in [$capture findITerm SCD]
    set data [$scan_in getNet]
    set latch [odb::dbInst_create $block $latch_master "${prefix}_$count"]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$count"]
    set tie_net [odb::dbNet_create $block "${prefix}_tie_${count}_hi"]
    set latch_net [odb::dbNet_create $block "${prefix}_${count}_q"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    $scan_in disconnect
    $scan_in connect $latch_net
    [$latch findITerm Q] connect $latch_net
    # Beside the clock leaf's driver, so that the clock's branch to it is
    # short: the data ahead of and behind the latch has half a period.
    set box [[[$clock getFirstOutput] getInst] getBBox]
    foreach cell [list $latch $tie] {
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
    }
    puts $report [format "%.3f ns  %s after %s: %s on %s" $late [$capture getName] [$launch getName] \
      [$latch getName] [$clock getName]]
    incr count
  }
  puts $report "$count lock-up latches added"
  close $report
  puts "scan_late: $count lock-up latches added for links over $limit ns ($prefix)"
}
