# ===========================================================================
# flat_timing.tcl
# Flat timing of the top and its slices at one corner
# ===========================================================================

proc fail {message} {
  puts stderr "FLAT-ERROR: $message"
  exit 1
}

proc input_file {path} {
  if {$path eq "" || ![file isfile $path]} { fail "missing input '$path'" }
  return $path
}

set corner $env(FLAT_CORNER)
if {$corner ni {SS FF}} { fail "corner '$corner' is neither SS nor FF" }

set design   $env(FLAT_DESIGN)
set slices   $env(FLAT_SLICES)
set sdc_file [input_file $env(FLAT_SDC)]
set reports  $env(FLAT_OUT)/$corner
set libs     $env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $reports
file delete $reports/figures.txt

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set top_netlist [input_file $env(FLAT_TOP_NETLIST)]

# An empty parasitics folder times the top without wires, for development
# before it is routed. The annotation count then fails the run.
set top_spef ""
if {$env(FLAT_TOP_PARASITICS) ne ""} {
  set top_spef [input_file $env(FLAT_TOP_PARASITICS)/$corner.spef]
}

set slice_netlist ""
set slice_spef    ""
if {[llength $slices]} {
  set slice_netlist [input_file $env(FLAT_SLICE_NETLIST)]
  set slice_spef    [input_file $env(FLAT_SLICE_PARASITICS)/$corner.spef]
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

source flow/libraries.tcl
foreach file [cell_libraries $libs $corner] {
  read_liberty $file
}

# The macros have a typical view only, which both corners read.
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram_32x46.lib

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# The slice is read last, since the module read last takes the place of an
# empty one of the same name in the top's netlist.
read_verilog $top_netlist
if {[llength $slices]} { read_verilog $slice_netlist }
link_design -hier $design

set found {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq "wdu_slice"} { lappend found [get_full_name $cell] }
}
if {[lsort $found] ne [lsort $slices]} {
  fail "$design holds slice instances {[lsort $found]}, expected {[lsort $slices]}"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$top_spef ne ""} { read_spef $top_spef }
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# ---- Annotation -----------------------------------------------------------

# A driver whose net has no load, such as the unused carry of a full adder,
# has no wires in the extraction. It is listed apart and not counted.
proc has_loads {name} {
  if {[string first / $name] < 0} {
    set pin [get_ports -quiet $name]
  } else {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\] * \\* ? \\?} $name]]
  }
  if {$pin eq ""} { fail "annotation report names '$name', which is no pin" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other ne $pin && [get_property $other direction] in {input inout}} { return 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} { return 1 }
  }
  return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

# Drivers are listed one space in, and the loads that a partly annotated
# driver misses, where the timer lists them, two spaces in.
set listed  {unannotated {} partial {}}
set counted {unannotated -1 partial -1}
set kind    ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set kind unannotated
    dict set counted $kind $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set kind partial
    dict set counted $kind $count
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $kind $name
  } elseif {$kind eq "partial" && [regexp {^  +\S+$} $line]} {
    continue
  } elseif {[string trim $line] ne "" && ![string match {\[WARNING *} $line]} {
    fail "annotation report line not understood: $line"
  }
}
foreach kind {unannotated partial} {
  if {[llength [dict get $listed $kind]] != [dict get $counted $kind]} {
    fail "annotation report lists [llength [dict get $listed $kind]] $kind drivers of [dict get $counted $kind]"
  }
}

set unannotated {}
set unloaded    {}
foreach name [dict get $listed unannotated] {
  if {[has_loads $name]} { lappend unannotated $name } else { lappend unloaded $name }
}
set partial [dict get $listed partial]

set listing [open $reports/annotation.rpt w]
puts $listing "# Drivers without parasitics, $corner, written by scripts/flat_timing.tcl"
foreach {kind names} [list unannotated $unannotated partial $partial unloaded $unloaded] {
  foreach name $names { puts $listing [format "%-12s %s" $kind $name] }
}
close $listing

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The slice's own constraints are not read. The top's carry the clock,
# uncertainty, derates and scan enable that the slice registers need, and
# its port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The macros' typical view carries twice the derate of the cells.
set macro_names {fakeram_256x128 fakeram_32x46}
set macros [get_lib_cells [lmap name $macro_names { string cat */ $name }]]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

with_output_to_variable setup_log { check_setup -verbose }
set listing [open $reports/constraints.rpt w]
puts $listing $setup_log
close $listing

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set figures [open $reports/figures.txt w]

proc figure {name format value} {
  global figures
  puts $figures [format "%-34s $format" $name $value]
}

figure corner %s $corner
figure design %s $design
foreach {name path} [list top_netlist $top_netlist top_parasitics $top_spef \
                          slice_netlist $slice_netlist slice_parasitics $slice_spef] {
  figure $name %s [expr {$path eq "" ? "none" : $path}]
}

figure slice_instances             %d [llength $found]
figure unannotated_drivers         %d [llength $unannotated]
figure partially_annotated_drivers %d [llength $partial]
figure unloaded_drivers            %d [llength $unloaded]
figure constraint_warnings         %d [llength [regexp -all -inline -line {^Warning: .*} $setup_log]]

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2 > $reports/hold.rpt

proc level_of {pin} {
  global slices
  set name [get_full_name $pin]
  foreach slice $slices {
    if {[string match $slice/* $name]} { return $slice }
  }
  return top
}

# Each endpoint counts once, with its worst path over all path groups: a
# path within one slice, a path of the top, or a path across the boundary.
proc path_figures {check side} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    set name     [get_full_name $endpoint]
    set slack    [get_property $end slack]
    if {[dict exists $ends $name] && [lindex [dict get $ends $name] 0] <= $slack} continue
    set from [level_of [get_property $end startpoint]]
    set to   [level_of $endpoint]
    if {$from ne $to} {
      set kind boundary
    } elseif {$from eq "top"} {
      set kind top
    } else {
      set kind slice
    }
    dict set ends $name [list $slack $kind]
  }

  set worst {top Inf boundary Inf slice Inf}
  set total {top 0.0 boundary 0.0 slice 0.0}
  set count {top 0 boundary 0 slice 0}
  foreach {name entry} $ends {
    lassign $entry slack kind
    dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
    if {$slack < 0} { dict set total $kind [expr {[dict get $total $kind] + $slack}] }
    dict incr count $kind
  }

  foreach kind {top boundary slice} {
    figure ${check}_${kind}_endpoints %d [dict get $count $kind]
    if {![dict get $count $kind]} continue
    figure ${check}_${kind}_wns_ps %.2f [dict get $worst $kind]
    figure ${check}_${kind}_tns_ps %.2f [dict get $total $kind]
  }
}

figure setup_wns_ps %.2f [sta::worst_slack -max]
figure setup_tns_ps %.2f [sta::total_negative_slack -max]
path_figures setup max
figure hold_wns_ps  %.2f [sta::worst_slack -min]
figure hold_tns_ps  %.2f [sta::total_negative_slack -min]
path_figures hold min

# ---------------------------------------------------------------------------
# Register clock arrivals
# ---------------------------------------------------------------------------

# A register's arrival is that of the rising core clock at its clock pin,
# midway between early and late. Macros and clock gates are left out, the
# macros by name, since a design linked from Liberty alone marks no macro.
set arrivals [dict create top {}]
foreach slice $slices { dict set arrivals $slice {} }
set unclocked {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_names || [get_property $cell is_clock_gate]} continue
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp -line {^\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    dict lappend arrivals [level_of $pin] [expr {($early + $late) / 2}]
  } else {
    lappend unclocked [get_full_name $pin]
  }
}

set listing [open $reports/arrivals.rpt w]
puts $listing "# Register clock pins without a rising clk arrival, $corner, written by scripts/flat_timing.tcl"
foreach name $unclocked { puts $listing $name }
close $listing

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

proc arrival_figures {group values} {
  figure arrival_${group}_registers %d [llength $values]
  if {![llength $values]} return
  figure arrival_${group}_mean_ps %.2f [mean $values]
  figure arrival_${group}_min_ps  %.2f [tcl::mathfunc::min {*}$values]
  figure arrival_${group}_max_ps  %.2f [tcl::mathfunc::max {*}$values]
}

figure registers_without_arrival %d [llength $unclocked]
arrival_figures top [dict get $arrivals top]
set slice_arrivals {}
foreach slice $slices {
  arrival_figures $slice [dict get $arrivals $slice]
  lappend slice_arrivals {*}[dict get $arrivals $slice]
}
arrival_figures slices $slice_arrivals
if {[llength [dict get $arrivals top]] && [llength $slice_arrivals]} {
  figure arrival_mean_difference_ps %.2f [expr {[mean $slice_arrivals] - [mean [dict get $arrivals top]]}]
}

# ---------------------------------------------------------------------------
# Hold buffers on boundary paths
# ---------------------------------------------------------------------------

# The top's hold repair names its buffers hold<N>. One is on a boundary path
# when it lies in the fan-in of a slice input or the fan-out of a slice
# output, traced through the top's combinational cells to the registers,
# macros, ports and slice pins. The slice clock pins lead into the tree and
# are left out.
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

proc cone {nets direction} {
  global registers macro_names
  set cells [dict create]
  set seen  [dict create]
  set along [expr {$direction eq "back" ? "output" : "input"}]
  set next  [expr {$direction eq "back" ? "input" : "output"}]
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $along} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $registers $name] || [dict exists $cells $name]} continue
      if {[get_property $cell ref_name] in $macro_names || [get_property $cell is_clock_gate]} continue
      dict set cells $name 1
      foreach cell_pin [get_pins -quiet -of_objects $cell -filter "direction == $next"] {
        set cell_net [get_nets -quiet -of_objects $cell_pin]
        if {$cell_net ne ""} { lappend nets $cell_net }
      }
    }
  }
  return [dict keys $cells]
}

set slice_inputs  {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend slice_inputs $net } else { lappend slice_outputs $net }
  }
}

set top_holds [dict create]
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} { dict set top_holds [get_full_name $cell] [get_property $cell ref_name] }
}

set boundary_holds [dict create]
foreach {direction nets side} [list back $slice_inputs "into a slice" forward $slice_outputs "out of a slice"] {
  foreach name [cone $nets $direction] {
    if {[dict exists $top_holds $name] && ![dict exists $boundary_holds $name]} {
      dict set boundary_holds $name [list [dict get $top_holds $name] $side]
    }
  }
}

set listing [open $reports/hold_cells.rpt w]
puts $listing "# Top hold buffers on boundary paths, $corner, written by scripts/flat_timing.tcl"
foreach name [lsort -dictionary [dict keys $boundary_holds]] {
  puts $listing [format "%-20s %-24s %s" $name {*}[dict get $boundary_holds $name]]
}
close $listing

figure hold_cells_top      %d [dict size $top_holds]
figure hold_cells_boundary %d [dict size $boundary_holds]
close $figures

set figures [open $reports/figures.txt]
puts [read $figures]
close $figures
