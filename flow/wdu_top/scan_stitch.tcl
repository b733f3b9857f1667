# ===========================================================================
# scan_stitch.tcl
# Top core and configuration chains stitched by location
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop serial} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "top_scan_link_$serial"]
    $iterm connect $net
  }
  return $net
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------

# Before the tree is built every clock pin still sits on its port's net. The
# reset synchronizers have no scan twin and stay out of the chains.
set domains [dict create clk {} cfg_clk {}]
foreach flop [block_insts SDFH*] {
  set clock [[[$flop findITerm CLK] getNet] getName]
  if {![dict exists $domains $clock]} { fail "scan flop [$flop getName] is clocked by $clock" }
  set box [$flop getBBox]
  dict lappend domains $clock \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Each chain starts at its scan input and takes the nearest flop left, so
# that it follows the registers through the channel and the regions.
proc nearest_order {flops start} {
  lassign $start x y
  set order {}
  while {[llength $flops]} {
    set best_index 0
    set best_distance Inf
    set index 0
    foreach item $flops {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set item [lindex $flops $best_index]
    set flops [lreplace $flops $best_index $best_index]
    lassign $item x y flop
    lappend order $flop
  }
  return $order
}

set chains [dict create 16 clk 17 cfg_clk]
set orders [dict create]

# The chains through the slices hold two slice chains each, and the top's
# clk flops would make a longer chain of their own. So each of those chains
# takes SCAN_PAIR_SHARE clk flops, the nearest to its scan output, behind
# its second slice, which keeps every clk chain within the balance limit.
# They go behind the slices, since a flop ahead of a slice would drive the
# slice's scan input in functional mode, where the RTL ties it to a port.
set pair_flops [dict create]
set clk_flops [dict get $domains clk]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [pin_centre [$block findBTerm "scan_out\[$chain\]"]] x y
  set sorted [lsort -real -index 0 [lmap item $clk_flops {
    list [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}] $item
  }]]
  set taken [lmap pair [lrange $sorted 0 [expr {$env(SCAN_PAIR_SHARE) - 1}]] { lindex $pair 1 }]
  set clk_flops [lmap pair [lrange $sorted $env(SCAN_PAIR_SHARE) end] { lindex $pair 1 }]
  dict set pair_flops $chain [nearest_order $taken [list $x $y]]
}
dict set domains clk $clk_flops

dict for {chain clock} $chains {
  set flops [dict get $domains $clock]
  if {![llength $flops]} { fail "no scan flop on $clock" }
  dict set orders $chain \
    [nearest_order $flops [pin_centre [$block findBTerm "scan_in\[$chain\]"]]]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# Each flop of an order takes the enable and the net before it, and drives
# the next one from QN. The serial numbers the new nets across all chains.
set ::scan_serial 0
proc stitch {enable previous flops} {
  foreach flop $flops {
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop [incr ::scan_serial]]
  }
  return $previous
}

set enable [port_net scan_en]

# Flops at the tail of the chains through the slices, taken from the net
# that the second slice's scan output drives to the port
dict for {chain order} $pair_flops {
  set out_net [port_net "scan_out\[$chain\]"]
  set drivers [lmap iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getMaster] ne [[$block findInst u_slice[expr {$chain / 4 + 4}]] getMaster]} {
    fail "scan_out\[$chain\] is not driven by a slice alone"
  }
  set slice_pin [lindex $drivers 0]
  $slice_pin disconnect
  set previous [odb::dbNet_create $block "top_scan_tail_$chain"]
  $slice_pin connect $previous
  set previous [stitch $enable $previous $order]
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  odb::dbNet_destroy $out_net
}
set out_buffers [dict create]
dict for {chain order} $orders {
  set previous [stitch $enable [port_net "scan_in\[$chain\]"] $order]

  # The scan output is tied low in the netlist, through a buffer or from the
  # tie cell itself. The buffer takes the last flop, and a tie cell is
  # replaced by a buffer.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver  ""
  foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} { fail "scan_out\[$chain\] has no driver" }
  set cell [$driver getInst]
  if {[string match BUF* [[$cell getMaster] getName]]} {
    [$cell findITerm A] connect $previous
  } elseif {[string match TIE* [[$cell getMaster] getName]]} {
    $driver disconnect
    set cell [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "top_scan_out_buffer_$chain"]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $out_net
    lassign [pin_centre [$block findBTerm "scan_out\[$chain\]"]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  } else {
    fail "scan_out\[$chain\] is driven by [$cell getName], neither a buffer nor a tie cell"
  }
  dict set out_buffers $chain $cell
}

# ---------------------------------------------------------------------------
# Tie cells left without loads
# ---------------------------------------------------------------------------

foreach tie [block_insts TIE*] {
  set loads 0
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {!$loads} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
    }
    odb::dbInst_destroy $tie
  }
}

# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

# Each chain is walked from its scan input through the SI pins to the buffer
# of its scan output, and must pass every flop of its clock.
set lengths [dict create]
dict for {chain clock} $chains {
  set net    [port_net "scan_in\[$chain\]"]
  set length 0
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { fail "chain $chain forks after $length flops" }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set buffer [dict get $out_buffers $chain]
  if {[[$buffer findITerm A] getNet] ne $net} { fail "chain $chain does not reach scan_out\[$chain\]" }
  if {$length != [llength [dict get $domains $clock]]} {
    fail "chain $chain passes $length of [llength [dict get $domains $clock]] flops on $clock"
  }
  dict set lengths $chain $length
  puts "scan: chain $chain on $clock, $length flops"
}
