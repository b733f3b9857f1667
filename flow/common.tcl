# ===========================================================================
# common.tcl
# Libraries, stage databases and checks shared by the stages
# ===========================================================================

set design   $env(FLOW_DESIGN)
set build    $env(FLOW_BUILD)
set sdc_file $env(FLOW_SDC)
set platform $env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

source flow/libraries.tcl

set_thread_count $env(FLOW_THREADS)

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# The stages read their settings from the design's config.mk, which the
# Makefile hashes with the other inputs of each stage.
set config [open flow/$design/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    set env($name) $value
  }
}
close $config

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_32x46.lef
}

proc read_timing {} {
  global libs platform sdc_file
  foreach file [cell_libraries $libs SS] {
    read_liberty $file
  }
  read_liberty $libs/fakeram_256x128.lib
  read_liberty $libs/fakeram_32x46.lib
  read_block_views slow
}

# Timing views of the hardened blocks that a level holds, one corner each.
proc read_block_views {corner {scene ""}} {
  global env
  if {![info exists env(BLOCK_VIEWS)]} return
  foreach block $env(BLOCK_NAMES) {
    set view $env(BLOCK_VIEWS)/${block}_$corner.lib
    if {![file exists $view]} { fail "no timing view $view" }
    if {$scene eq ""} {
      read_liberty $view
    } else {
      read_liberty -corner $scene $view
    }
  }
}

# Slow and fast corners for the stages after placement. The macros have a
# typical view only, which both corners read.
proc read_corner_timing {} {
  global libs
  define_corners slow fast
  foreach {corner pvt} {slow SS fast FF} {
    foreach file [cell_libraries $libs $pvt] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $libs/fakeram_256x128.lib
    read_liberty -corner $corner $libs/fakeram_32x46.lib
    read_block_views $corner $corner
  }
}

# A name in the constraints that matches nothing is only a warning of the
# timer, so every timer warning while they are read stops the flow.
proc read_constraints {} {
  global platform sdc_file
  utl::teeStringBegin
  read_sdc $sdc_file
  set sdc_log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-.*} $sdc_log found]} { fail "$sdc_file: $found" }
  source $platform/setRC.tcl

  # The repairs keep to the cells that synthesis may use.
  set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
  }
}

# ---------------------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------------------

proc load_stage {stage} {
  global build design
  read_db $build/$stage/$design.odb
  read_timing
  read_constraints
}

proc save_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db  $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# The timer gives a net held by case analysis no slew, so the repair here
# does not see the scan enable tree. In run 017 it shrank one of the tree's
# buffers to BUFx2 under 43 loads, 0.38 ns at sign-off. Where
# SCAN_ENABLE_PORT names the port, the nets are repaired again and checked
# with its case lifted and ROUTE_LIMIT_MARGIN percent of each slew and
# capacitance limit in hand.
proc with_case_lifted {script} {
  global env
  set port [get_ports $env(SCAN_ENABLE_PORT)]
  with_output_to_variable held { report_constant $port }
  if {![regexp {case=([01])} $held -> value]} { fail "no case analysis on $env(SCAN_ENABLE_PORT): $held" }
  unset_case_analysis $port
  uplevel 1 $script
  set_case_analysis $value $port
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Markers in a router or congestion report, none when it was not written
proc markers {file} {
  if {![file exists $file]} { return 0 }
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

proc fail {message} {
  puts stderr "FLOW-ERROR: $message"
  exit 1
}

proc microns {length} {
  global dbu
  expr {double($length) / $dbu}
}

# Any warning of check_setup (an unconstrained endpoint, a port without a
# delay, an unclocked register, a loop) stops the flow.
proc check_constraints {} {
  with_output_to_variable setup_log { check_setup -verbose }
  puts $setup_log
  if {[regexp -line {^Warning: .*} $setup_log found]} { fail "check_setup: $found" }
}

proc report_paths {reports} {
  check_constraints
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
}

# Paths of a stage at both corners, and its summary line, for stages that
# set the global reports folder
proc timing_summary {stage} {
  global reports
  report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
  report_checks -path_delay min -scene fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$stage.hold.rpt
  format "%s: setup WNS %.1f TNS %.1f ps at slow, hold WNS %.1f ps at fast, %.1f ps at slow" $stage \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max] \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]
}

# Extent of the slice rows at the top: the upper row stands in R0, the lower
# one mirrored.
proc slice_rows {} {
  set rows [dict create west Inf east -Inf upper_low Inf upper_high -Inf lower_low Inf lower_high -Inf]
  foreach inst [block_insts wdu_slice] {
    set box [$inst getBBox]
    dict set rows west [expr {min([dict get $rows west], [microns [$box xMin]])}]
    dict set rows east [expr {max([dict get $rows east], [microns [$box xMax]])}]
    set row [expr {[$inst getOrient] eq "R0" ? "upper" : "lower"}]
    dict set rows ${row}_low  [expr {min([dict get $rows ${row}_low],  [microns [$box yMin]])}]
    dict set rows ${row}_high [expr {max([dict get $rows ${row}_high], [microns [$box yMax]])}]
  }
  return $rows
}

proc block_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
  }
  if {$open} { fail "$open supply pins are on no net" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "supply $net: $message" }
  }
}
