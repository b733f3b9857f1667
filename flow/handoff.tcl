# ===========================================================================
# handoff.tcl
# Hand-off views of one level at one corner
# ===========================================================================

source flow/common.tcl

set step   $env(HANDOFF_STEP)
set corner $env(HANDOFF_CORNER)
set views  $env(HANDOFF_VIEWS)
set work   $env(HANDOFF_WORK)

set corner_libs [dict create slow SS typical TT fast FF]
if {![dict exists $corner_libs $corner]} { fail "no corner $corner" }
set lib_corner [dict get $corner_libs $corner]

# The slice views that the top is timed with are the hand-off's own.
if {[info exists env(HANDOFF_BLOCK_VIEWS)]} { set env(BLOCK_VIEWS) $env(HANDOFF_BLOCK_VIEWS) }

file mkdir $views $work

# ---------------------------------------------------------------------------
# Database and libraries of the corner
# ---------------------------------------------------------------------------

read_db $env(HANDOFF_DB)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

foreach file [cell_libraries $libs $lib_corner] {
  read_liberty $file
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram_32x46.lib
read_block_views $corner

set spef $views/${design}_$corner.spef

# A timer warning while constraints are read, such as a name that matches
# nothing, stops the step. The first timing update warns of the tied strap
# pins of the slice views, so it runs before.
proc read_checked_sdc {file} {
  sta::worst_slack -max
  utl::teeStringBegin
  read_sdc $file
  set sdc_log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-.*} $sdc_log found]} { fail "$file: $found" }
}

# Worst setup and hold slack, with the pessimism removal on and off, and
# the worst slack through every port. Removal credits the clock path that a
# port's reference register shares with the register inside, a credit that
# a latency number cannot carry. Last, with the ports cut off, the worst
# slack between registers.
proc write_slacks {file} {
  set out [open $file w]
  set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
  foreach removal {on off} {
    sta::set_crpr_enabled [expr {$removal eq "on"}]
    puts $out [format "worst %s %.4f %.4f" $removal [sta::worst_slack -max] [sta::worst_slack -min]]
    foreach port $ports {
      set object [get_ports $port]
      puts $out [format "port %s %s %s %s" $removal $port [get_property $object slack_max] [get_property $object slack_min]]
    }
  }
  sta::set_crpr_enabled 1
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
  puts $out [format "internal on %.4f %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
  close $out
}

# The project's constraints leave the clocks ideal for the flow to
# propagate, while a hand-off SDC propagates them itself.
proc timed_session {sdc_file {propagate 0}} {
  global spef
  read_spef $spef
  set ::clock_tree_built 1
  read_checked_sdc $sdc_file
  if {$propagate} { set_propagated_clock [all_clocks] }

  # Loads set by the constraints are timed only once the parasitics are
  # read again.
  read_spef $spef
}

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

switch $step {

  parasitics {
    # The kit has one set of extraction rules for every corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }

  layout {
    write_abstract_lef -bloat_occupied_layers $work/$design.lef

    # The abstract blocks the die's bounding box, so at an L outline it
    # would block the notch that the display-link controller takes. Each
    # obstruction of the whole box is cut to the outline's rectangles.
    set outline [lmap point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
      lmap value $point { expr {double($value) / $dbu} }
    }]
    set ys [lsort -real -unique [lmap point $outline { lindex $point 1 }]]
    set pieces {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
      set middle [expr {($low + $high) / 2}]
      set xs {}
      foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $first x1 y1
        lassign $second x2 y2
        if {$x1 == $x2 && min($y1, $y2) < $middle && $middle < max($y1, $y2)} { lappend xs $x1 }
      }
      foreach {left right} [lsort -real $xs] { lappend pieces [list $left $low $right $high] }
    }
    set west  [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 0 }]]
    set south [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 1 }]]
    set east  [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 2 }]]
    set north [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 3 }]]

    set source [open $work/$design.lef]
    set target [open $views/$design.lef w]
    set cut 0
    foreach line [split [string trimright [read $source] \n] \n] {
      if {[llength $pieces] > 1 &&
          [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] &&
          abs($x1 - $west) < 1e-6 && abs($y1 - $south) < 1e-6 && abs($x2 - $east) < 1e-6 && abs($y2 - $north) < 1e-6} {
        foreach piece $pieces { puts $target "${indent}RECT  [format {%.3f %.3f %.3f %.3f} {*}$piece] ;" }
        incr cut
      } else {
        puts $target $line
      }
    }
    close $source
    close $target
    if {[llength $pieces] > 1 && !$cut} { fail "no obstruction of the abstract covers the die's bounding box" }
    puts "abstract: $cut obstructions cut to [llength $pieces] rectangles of the outline"

    # Taps, fillers and other cells without a timing view stay out of the
    # netlist.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        if {$name ne $design && [get_lib_cells -quiet */$name] eq ""} { lappend physical $name }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
    set listing [open $work/physical_cells.txt w]
    puts $listing [join [lsort $physical] \n]
    close $listing
  }

  constraints {
    set mode $env(HANDOFF_MODE)
    timed_session $sdc_file 1
    check_constraints
    write_sdc -digits 6 $work/${mode}_$corner.written.sdc

    # ---- Reference registers ----------------------------------------------

    set written [open $work/${mode}_$corner.written.sdc]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $written]]]
    close $written

    set clock_file [open $work/${mode}_$corner.clock w]
    foreach reference $references {
      regexp {\{([^\}]+)\}} $reference -> pin
      with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
      set found [regexp -all -inline -line {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
      if {[llength $found] != 4} { fail "reference $pin has [expr {[llength $found] / 4}] rising clock arrivals" }
      lassign $found -> clock early late
      puts $clock_file "reference $pin $clock $early $late"
    }

    # ---- Register insertion -----------------------------------------------

    # A register's insertion is the rising clock's arrival at its clock pin,
    # midway between early and late. Macros and clock gates are left out.
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
      set times {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp -line "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
          fail "register clock pin [get_full_name $pin] has no rising $clock arrival"
        }
        lappend times [expr {($early + $late) / 2}]
      }
      if {![llength $times]} continue
      puts $clock_file [format "insertion %s %d %.4f %.4f %.4f" $clock [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    close $clock_file

    # ---- Ports and registers ----------------------------------------------

    set objects [open $work/${mode}_$corner.objects w]
    foreach port [get_ports *] {
      puts $objects "port [get_full_name $port] [get_property $port direction]"
    }
    foreach cell [all_registers -cells] {
      puts $objects "register [get_full_name $cell]"
    }
    close $objects

    write_slacks $work/${mode}_$corner.project.slack
  }

  check {
    set mode $env(HANDOFF_MODE)
    timed_session $env(HANDOFF_SDC)
    if {[namespace exists ::clock_arrival] || [info procs at_mean_arrival] ne ""} {
      fail "$env(HANDOFF_SDC) brought in the port budget helper"
    }
    check_constraints
    write_slacks $work/${mode}_$corner.handoff.slack
  }

  model {
    # A driving cell on the clock port would be counted into every arc of
    # the view, so the drivers are left out.
    set source [open $env(HANDOFF_SDC)]
    set lines [split [read $source] \n]
    close $source
    set model_sdc $work/model_$corner.sdc
    set target [open $model_sdc w]
    set command ""
    foreach line $lines {
      append command $line \n
      if {![info complete $command]} continue
      if {![string match set_driving_cell* $command]} { puts -nonewline $target $command }
      set command ""
    }
    close $target

    timed_session $model_sdc
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  }

  default {
    fail "no step $step"
  }
}
