# ===========================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ===========================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains $env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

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
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_$serial"]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Each chain takes an equal share of the flops in a strip from west to east.
# Inside its strip a chain rises along the west half and comes back down the
# east half, so that both of its ends lie near the scan pins on the south
# edge.
set flops [lsort -integer -index 0 [lmap flop [block_insts SDFH*] { centre $flop }]]
set total [llength $flops]
if {$total < $chains} { fail "$total scan flops for $chains chains" }

set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend orders [lmap item [concat $up $down] { lindex $item 2 }]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set enable [port_net scan_en]
set serial 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop [lindex $orders $chain] {
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop [incr serial]]
  }

  # The scan output keeps its port buffer, whose input moves from the tie
  # cell to the last flop. A tie cell that drives the port straight is
  # replaced by a buffer.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver  ""
  foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} { fail "scan_out\[$chain\] has no driver" }
  set cell [$driver getInst]
  if {[string match BUF* [[$cell getMaster] getName]]} {
    [$cell findITerm A] connect $previous
  } else {
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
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
# Trace and balance
# ---------------------------------------------------------------------------

# Each chain is walked from its scan input through the SI pins to the scan
# output, and must pass every flop that was ordered into it.
set lengths {}
set traced  0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net    [port_net "scan_in\[$chain\]"]
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { fail "chain $chain forks after $length flops" }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set out_net [port_net "scan_out\[$chain\]"]
  set ends_at_port [expr {$net eq $out_net}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] eq $out_net} { set ends_at_port 1 }
    }
  }
  if {!$ends_at_port} { fail "chain $chain does not reach scan_out\[$chain\]" }
  lappend lengths $length
  incr traced $length
}
if {$traced != $total} { fail "the chains pass $traced of $total scan flops" }

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: chains of $lengths flops"
if {$longest > 1.1 * $shortest} { fail "scan chains are unbalanced: $lengths" }
