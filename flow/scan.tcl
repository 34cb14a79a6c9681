# Scan chains by location after the first global placement, the scan_en tree and legal placement

source flow/common.tcl
read_stage place
source $::env(GEOMETRY)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]

proc pad_net {pad pin name} {
  set iterm [[[ord::get_db_block] findInst $pad] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  return $inst
}

# flops by clock domain and edge
# The domain is the functional clock at the flop's clock pin. A flop whose clock pin an inverter drives takes the
# falling edge; those go first in their domain, so no chain passes from a rising to a falling flop.
set domains {spi_sck smp_clk core_clk wf_launch}
set master {spi_sck spi_sck smp_clk smp_clk core_clk core_clk wf_launch core_clk}
set groups [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clocks [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    stage_error "scan flop $name has [llength $clocks] clocks"
  }
  set domain [get_name [lindex $clocks 0]]
  if {$domain ni $domains} {
    stage_error "scan flop $name is on clock $domain"
  }
  set driver [[$inst findITerm CLK] getNet]
  set edge rise
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      set edge fall
    }
  }
  dict lappend groups $domain,$edge [list {*}[center $inst] $inst]

  # First stages of synchronizers: their data comes straight from a pad or from a flop of another clock, where
  # wf_launch counts as core_clk, its master.
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    foreach iterm [$data getITerms] {
      if {![$iterm isOutputSignal]} continue
      set source [$iterm getInst]
      set source_master [[$source getMaster] getName]
      if {[string match sg13g2_IOPad* $source_master]} {
        lappend first_stages $inst
      } elseif {[string match sg13g2_sdfrbp_* $source_master]} {
        set source_clocks [get_property [get_pins -of_objects [get_cells [$source getName]] -filter "name == CLK"] clocks]
        if {[dict get $master [get_name [lindex $source_clocks 0]]] ne [dict get $master $domain]} {
          lappend first_stages $inst
        }
      }
    }
  }
  if {[regexp {\.stage1(\[|\$|$)} $name]} {
    lappend first_stages $inst
  }
}

# one order over the die
# Each group is swept in strips from south to north, alternately west to east and back, and the groups follow
# each other in domain order.
set strip [ord::microns_to_dbu 50]
set order {}
foreach domain $domains {
  foreach edge {fall rise} {
    if {![dict exists $groups $domain,$edge]} continue
    set keyed {}
    foreach entry [dict get $groups $domain,$edge] {
      lassign $entry x y inst
      set row [expr {$y / $strip}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst $domain]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lrange $entry 2 3]
    }
  }
}

# balanced chains
set chains $::env(SCAN_CHAINS)
set total [llength $order]
set chain_lists {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # A synchronizer's first stage may feed nothing but its second stage, so it may neither end a chain nor sit
  # before a lock-up latch. There the nearest earlier flop of the same domain takes its place.
  for {set index 0} {$index < [llength $members]} {incr index} {
    set last [expr {$index == [llength $members] - 1}]
    if {!$last && [lindex $members $index 1] eq [lindex $members [expr {$index + 1}] 1]} continue
    if {[lindex $members $index 0] ni $first_stages} continue
    for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
      if {[lindex $members $earlier 1] ne [lindex $members $index 1]} {
        set earlier -1
        break
      }
      if {[lindex $members $earlier 0] ni $first_stages} break
    }
    if {$earlier < 0} {
      stage_error "scan chain $chain: no flop can take the place of [[lindex $members $index 0] getName]"
    }
    set moved [lindex $members $earlier]
    set members [linsert [lreplace $members $earlier $earlier] $index $moved]
  }
  lappend chain_lists $members
}

# stitching
set test_mode [pad_net u_pad_test_mode p2c test_mode_core]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous_net [pad_net u_pad_scan_in_$chain p2c scan_in_core_$chain]
  set previous {}
  set index 0
  foreach entry [lindex $chain_lists $chain] {
    lassign $entry flop domain
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect

    # lock-up latch where the chain changes clock tree
    # The latch is open while the previous flop's clock is low, so the next tree sees the old bit for half a
    # period of skew.
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set near [center $flop]
      set latch [new_cell $::env(LOCKUP_CELL) scan_lockup_${chain}_$index $near]
      set tie [new_cell sg13g2_tiehi scan_tie_${chain}_$index $near]
      set tie_net [odb::dbNet_create $block scan_tie_${chain}_${index}_hi]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block scan_lockup_${chain}_${index}_q]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    $scan_input connect $previous_net
    set previous_net [[$flop findITerm Q] getNet]
    set previous $entry
    incr index
  }

  # scan_out is held low outside test mode
  set pad_input [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old [$pad_input getNet]
  $pad_input disconnect
  set gate [new_cell sg13g2_and2_1 scan_out_gate_$chain [center [lindex $previous 0]]]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode
  set out_net [odb::dbNet_create $block scan_out_core_$chain]
  [$gate findITerm X] connect $out_net
  $pad_input connect $out_net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# chain report
set report [open $::env(BUILD_DIR)/scan/chains.txt w]
puts $report "chain  flops  lock-ups  first flop  last flop"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_lists $chain]
  set changes 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[lindex $members $index 1] ne [lindex $members [expr {$index - 1}] 1]} { incr changes }
  }
  puts $report [format "%5d  %5d  %8d  %s  %s" $chain [llength $members] $changes \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report
puts "scan: $total flops in $chains chains, $lockups lock-up latches"

# scan_en and the other long nets get their buffer trees
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_supplies

# scan_en tree
# Every scan flop and clock gate listens to scan_en, so repair must have built a tree of buffers and inverter
# pairs within the kit's fanout limit of 8.
set level [list [pad_net u_pad_scan_en p2c scan_en_core]]
set buffers 0
set sinks 0
set levels 0
set widest 0
while {[llength $level]} {
  set next {}
  incr levels
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        incr buffers
        lappend next [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
}
set report [open $::env(BUILD_DIR)/scan/scan_en.txt w]
puts $report "scan_en: $sinks sinks, $buffers buffers and inverters in $levels levels, widest fanout $widest"
close $report
if {$buffers == 0 || $widest > 8} {
  stage_error "scan_en tree: $buffers buffers, widest fanout $widest"
}

# constraints
check_constrained $::env(BUILD_DIR)/scan/unconstrained.txt

# netlist for the equivalence check, without the pad ring's fillers and corners
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_Filler* $master] || $master eq "sg13g2_Corner"} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(BUILD_DIR)/scan/scan.v
write_stage scan
