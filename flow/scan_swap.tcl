# ===========================================================================
# scan_swap.tcl
# Swap of every DFFHQN flop for its SDFH scan twin
# ===========================================================================

source flow/common.tcl

load_stage grid

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan twin has the same clock, data and inverted output pins, so each
# flop is made anew under its own name and its three nets are moved over.
set swapped 0
foreach flop [block_insts DFFHQNx*_ASAP7_75t_R] {
  set old_master [[$flop getMaster] getName]
  regsub {^DFFHQN} $old_master SDFH new_name
  set master [$db findMaster $new_name]
  if {$master eq "NULL"} { fail "no scan twin $new_name for $old_master" }

  set name [$flop getName]
  $flop rename "${name}.unscanned"
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  odb::dbInst_destroy $flop
  incr swapped
}

set plain [llength [block_insts DFFHQ*]]
if {$plain} { fail "$plain flops are left without a scan twin" }
puts "scan: $swapped flops swapped for scan flops"

check_supplies

save_stage scan
