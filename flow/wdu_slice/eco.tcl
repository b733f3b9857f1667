# ===========================================================================
# eco.tcl
# Address parity ECO on the routed slice
# ===========================================================================

source flow/common.tcl

read_db $env(ECO_START)

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build/eco
file mkdir $reports

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

read_corner_timing
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)

# ---------------------------------------------------------------------------
# Start cells
# ---------------------------------------------------------------------------

remove_fillers

# Every start cell is locked for the placer, so that only the new cells
# move.
set start_cells [$block getInsts]
set start_nets  [$block getNets]
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Editing
# ---------------------------------------------------------------------------

set touched_nets {}
set added_cells  {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { fail "[$inst getName]/$pin is on no net" }
  return $net
}

proc add_cell {master name near} {
  global db block added_cells
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} { fail "cannot add $name ($master)" }
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend added_cells $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { fail "cannot add net $name" }
  return $net
}

proc connect {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched_nets $old
  }
  $iterm connect $net
  lappend touched_nets $net
}

# A flop is placed ahead of its neighbour in the neighbour's scan chain and
# shares its clock leaf and scan enable.
proc add_flop {name net_name neighbour data} {
  set flop [add_cell SDFHx1_ASAP7_75t_R $name $neighbour]
  connect $flop CLK [pin_net $neighbour CLK]
  connect $flop SE  [pin_net $neighbour SE]
  connect $flop D   $data
  connect $flop SI  [pin_net $neighbour SI]
  set output [add_net $net_name]
  connect $flop QN $output
  connect $neighbour SI $output
  return $output
}

# Value of a flop from its inverted output, by an inverter of its own
proc add_inverter {name near input} {
  set inverter [add_cell INVx1_ASAP7_75t_R "${name}_inverter" $near]
  set output [add_net "${name}_data"]
  connect $inverter A $input
  connect $inverter Y $output
  return $output
}

proc add_gate {master name near a b} {
  set gate [add_cell $master $name $near]
  set output [add_net "${name}_out"]
  connect $gate A $a
  connect $gate B $b
  connect $gate Y $output
  return $output
}

# The check's own loads of a stored parity bit, found through buffers and
# inverters. Some buffers drive a check and the next flop's scan input
# alike, so the fold goes in at the check's pin, and scan inputs are left.
proc check_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[check_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# ---------------------------------------------------------------------------
# Read address registers
# ---------------------------------------------------------------------------

# Each read register loads from a request register copy, and each capture
# register from its read register (section 17.3). The read registers stand
# beside their request flops, the capture registers beside the parity flops
# of the checks that they feed.
set scheduler u_raw_ring.u_bank_scheduler
set cache     u_raw_ring.u_window_assembler.u_cache

proc register {prefix name bit} {
  return "$prefix.$name\\\[$bit\\\]"
}

proc parity_flop {bank copy bit} {
  global cache
  set index [expr {(2 * $bank + $copy) * 128 + 120 + $bit}]
  return [find_inst "[register $cache capture $index]\$_DFF_P_"]
}

set address_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  set bank [expr {$bit / 2}]
  set checks [list [parity_flop $bank 0 [expr {6 + $bit % 2}]] [parity_flop $bank 1 [expr {6 + $bit % 2}]]]
  lappend address_registers slot $bit u_request_even.slot $checks
}
foreach {copy request} {0 u_request_even 1 u_request_odd} {
  set word [expr {$copy ? "odd_word" : "even_word"}]
  for {set bit 0} {$bit < 6} {incr bit} {
    set checks {}
    for {set bank 0} {$bank < 4} {incr bank} { lappend checks [parity_flop $bank $copy $bit] }
    lappend address_registers $word $bit $request.word $checks
  }
}

array set capture_outputs {}
foreach {name bit source checks} $address_registers {
  set request_suffix [expr {$name eq "slot" ? "\$_DFF_P_" : "\$_DFFE_PP_"}]
  set request [find_inst "[register $scheduler $source $bit]$request_suffix"]

  set read_name "[register $scheduler read_$name $bit]\$_DFF_P_"
  set read_data [add_inverter "eco_read_${name}_${bit}" $request [pin_net $request QN]]
  set read_output [add_flop $read_name "eco_read_${name}_${bit}_out" $request $read_data]

  # The capture register stands at the parity flop nearest the middle of
  # the checks that it feeds.
  set sum_x 0
  set sum_y 0
  foreach check $checks {
    lassign [$check getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $checks]}]
  set middle_y [expr {$sum_y / [llength $checks]}]
  set nearest ""
  set best Inf
  foreach check $checks {
    lassign [$check getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $check
    }
  }

  set capture_name "[register $cache capture_$name $bit]\$_DFF_P_"
  set capture_data [add_inverter "eco_capture_${name}_${bit}" $nearest $read_output]
  set capture_outputs($name,$bit) [add_flop $capture_name "eco_capture_${name}_${bit}_out" $nearest $capture_data]
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Each stored parity bit is XORed at its check's pin with the address bit of
# the fold (section 17.1). Bank and w[0] are constants at each check, so one
# XOR or XNOR serves each bit. The address bit comes from an inverted flop
# output, so an odd constant takes XOR and an even one XNOR.
set check_address {
  0 {word 0 bank0}
  1 {word 1 copy bank0}
  2 {word 2 copy bank0}
  3 {word 3 bank0 bank1}
  4 {word 4 copy bank0 bank1}
  5 {word 5 bank1}
  6 {slot 0 copy bank1}
  7 {slot 1 copy bank1}
}

set check_gates 0
for {set bank 0} {$bank < 4} {incr bank} {
  for {set copy 0} {$copy < 2} {incr copy} {
    set word [expr {$copy ? "odd_word" : "even_word"}]
    foreach {bit terms} $check_address {
      set terms [lassign $terms kind index]
      set constant 0
      foreach term $terms {
        switch $term {
          copy  { set constant [expr {$constant ^ $copy}] }
          bank0 { set constant [expr {$constant ^ ($bank & 1)}] }
          bank1 { set constant [expr {$constant ^ ($bank >> 1)}] }
        }
      }
      if {$kind eq "slot"} {
        set address $capture_outputs(slot,[expr {2 * $bank + $index}])
      } else {
        set address $capture_outputs($word,$index)
      }

      set flop   [parity_flop $bank $copy $bit]
      set master [expr {$constant ? "XOR2x1_ASAP7_75t_R" : "XNOR2x1_ASAP7_75t_R"}]
      set loads  [check_loads [pin_net $flop QN]]
      if {![llength $loads]} { fail "parity flop [$flop getName] has no check load" }
      set count 0
      foreach iterm $loads {
        set name "eco_check_${bank}_${copy}_${bit}"
        if {$count} { append name "_$count" }
        set load [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set folded [add_gate $master $name $load [$iterm getNet] $address]
        connect $load $pin $folded
        incr count
        incr check_gates
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Generator
# ---------------------------------------------------------------------------

# The write address at the buffer head has generated net names, which
# flow/wdu_slice/eco_nets.py finds in the start DEF (head_address, each with
# its polarity, and parity_roots, the XOR tree outputs of the eight parity
# bits).
source $reports/nets.tcl

set signals {}
dict for {name found} $head_address {
  lassign $found net polarity
  dict set signals $name [list [find_net $net] [expr {$polarity eq "inverted"}]]
}

set root_driver {}
foreach root $parity_roots {
  foreach iterm [[find_net $root] getITerms] {
    if {[$iterm isOutputSignal]} { lappend root_driver [$iterm getInst] }
  }
}
set near [lindex $root_driver 0]

# Shared terms first, then the fold of each parity bit, in the order of
# section 17.1's table.
set generator_terms {
  word0_bank0 {word0 bank0}
  bank0_bank1 {bank0 bank1}
  word0_bank1 {word0 bank1}
  word5_bank1 {word5 bank1}
  fold0       {word1 bank0}
  fold1       {word2 word0_bank0}
  fold2       {word3 word0_bank0}
  fold3       {word4 bank0_bank1}
  fold4       {word5_bank1 word0_bank0}
  fold5       {word6 bank1}
  fold6       {slot0 word0_bank1}
  fold7       {slot1 word0_bank1}
}

set generator_gates 0
foreach {name inputs} $generator_terms {
  lassign [dict get $signals [lindex $inputs 0]] a a_inverted
  lassign [dict get $signals [lindex $inputs 1]] b b_inverted
  set output [add_gate XOR2x1_ASAP7_75t_R "eco_fold_$name" $near $a $b]
  dict set signals $name [list $output [expr {$a_inverted ^ $b_inverted}]]
  incr generator_gates
}

# The XOR tree output keeps its polarity, so an inverted fold takes XNOR.
for {set bit 0} {$bit < 8} {incr bit} {
  set root [find_net [lindex $parity_roots $bit]]
  set driver [lindex $root_driver $bit]
  lassign [dict get $signals fold$bit] fold inverted
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set master [expr {$inverted ? "XNOR2x2_ASAP7_75t_R" : "XOR2x2_ASAP7_75t_R"}]
  set gate [add_cell $master "eco_parity_$bit" $driver]
  set folded [add_net "eco_parity_${bit}_out"]
  foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $folded
  }
  connect $gate A $root
  connect $gate B $fold
  connect $gate Y $folded
  incr generator_gates
}

puts [format "eco: %d cells added, %d at the checks and %d at the generator" \
  [llength $added_cells] $check_gates $generator_gates]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Repair of the new paths
# ---------------------------------------------------------------------------

estimate_parasitics -placement
puts [timing_summary placed]

# The start cells and nets are kept from the repairs, which may then only
# buffer the new nets and resize the new cells. The start nets that took new
# loads may be buffered too. Kept whole, they left the write packer's path
# to the beat skid at +5.5 ps at sign-off, and the slice's view then gave
# the top a minimum period 4.7 ps over 1 ns.
set loaded_nets [lsort -unique $touched_nets]
set start_keep {}
foreach item [concat $start_cells $start_nets] {
  lappend start_keep [$item isDoNotTouch]
  if {$item in $loaded_nets} continue
  $item setDoNotTouch 1
}

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

set repair_cells [expr {[llength [$block getInsts]] - [llength $start_cells] - [llength $added_cells]}]

foreach item [concat $start_cells $start_nets] keep $start_keep {
  $item setDoNotTouch $keep
}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The wires of every net whose pins changed are removed, so that the router
# connects the new pins.
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
set global_timing [timing_summary global]
puts $global_timing

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $reports/drc.rpt -droute_time_limit $env(ROUTE_TIME_LIMIT) \
  -or_seed $env(ROUTE_SEED) -verbose 1

set violations [markers $reports/drc.rpt]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $env(FILL_CELLS)
check_placement -verbose
check_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set routed_timing [timing_summary routed]
puts $routed_timing

set summary [open $reports/summary.rpt w]
puts $summary [format "%-22s %s" design            $design]
puts $summary [format "%-22s %s" start             $env(ECO_START)]
puts $summary [format "%-22s %d" cells_added       [expr {[llength $added_cells] + $repair_cells}]]
puts $summary [format "%-22s %d" check_gates       $check_gates]
puts $summary [format "%-22s %d" generator_gates   $generator_gates]
puts $summary [format "%-22s %d" repair_buffers    $repair_cells]
puts $summary [format "%-22s %d" touched_nets      [llength [lsort -unique $touched_nets]]]
puts $summary [format "%-22s %s" router_violations $violations]
puts $summary $global_timing
puts $summary $routed_timing
close $summary

save_stage eco

if {$violations} { fail "the router left $violations violations, see $reports/drc.rpt" }

file mkdir $build/final
write_db  $build/final/$design.odb
write_def $build/final/$design.def

set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[get_lib_cells -quiet */$name] eq ""} { lappend physical $name }
  }
}
write_verilog -remove_cells $physical $build/final/$design.v
