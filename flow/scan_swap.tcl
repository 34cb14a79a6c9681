# Scan cells
# Synthesis builds plain flops. Each is swapped for its scan twin here, before the grid is built, with the test
# enable on scan_en and the test input on its own output until the chains are stitched after placement.

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en_core]
  [[$block findInst u_pad_scan_en] findITerm p2c] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} continue
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D RESET_B Q Q_N} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  set output [dict get $pins Q]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}.scan_q"]
    [$flop findITerm Q] connect $output
  }
  [$flop findITerm SCD] connect $output
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan cells: $swapped flops swapped for $::env(SCAN_CELL)"
