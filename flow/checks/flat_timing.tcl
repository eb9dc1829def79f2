set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set figures [open $out/figures.tsv w]

proc figure {name value} {
  puts $::figures "$name\t$value"
  puts "FIGURE $name $value"
}

# libraries of the corner, without the partitions' views, so that the
# partitions link from their netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics, the top's own and one copy of a partition's for each instance
set annotated 0
foreach entry $::env(FLAT_SPEFS) {
  lassign [split $entry =] instance spef
  if {$spef eq "" || ![file exists $spef]} {
    puts "flat timing: no parasitics for [expr {$instance eq {.} ? {the top} : $instance}]"
    continue
  }
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  incr annotated
}
figure parasitics_read $annotated
# A driver with no load has no wire to annotate (an unused input, a
# dangling buffer), so only drivers with loads count as unannotated.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [open $out/annotation.rpt]
set section ""
set loaded 0
set unloaded 0
foreach line [split [read $annotation] \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line]} {
    set section full
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    figure partially_annotated_drivers $count
  } elseif {$section eq "full" && [string trim $line] ne ""} {
    set name [string trim $line]
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      set driver [get_pins -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads {}
    if {$net ne ""} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
      incr loaded
      puts "flat timing: no parasitics on the net of $name"
    } else {
      incr unloaded
    }
  }
}
close $annotation
if {$section eq ""} {
  puts "flat timing: annotation report not understood"
} else {
  figure unannotated_drivers $loaded
  figure unloaded_unannotated_drivers $unloaded
}

# the helper of the constraints counts port delays from the mean arrival at
# the registers only once it knows that the tree is built
set ::clock_tree_built $::env(FLAT_TREE)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Each partition's own constraints for the mode, on its instance pins: the
# top drives the partitions' mode pins from registered copies, which the
# die pins' case analysis does not reach, and the partitions' scan-input
# exceptions name their own pins.
set partition_case [dict create \
  func  {test_mode 0 scan_en 0 bist_mode 0} \
  mbist {test_mode 0 scan_en 0 bist_mode 1} \
  shift {test_mode 1 scan_en 1 bist_mode 0}]
foreach instance $::env(FLAT_INSTANCES) {
  dict for {pin value} [dict get $partition_case $mode] {
    set_case_analysis $value [get_pins $instance/$pin]
  }
  if {$mode ne "shift"} {
    set_false_path -setup -to [get_pins $instance/*/SI]
  }
}

# slack, in ns
foreach {kind delay} {setup max hold min} {
  figure ${kind}_wns_ns [format %.4f [expr {[sta::time_ui_sta [worst_slack -$delay]] * 1e9}]]
  figure ${kind}_tns_ns [format %.4f [expr {[sta::time_ui_sta [total_negative_slack -$delay]] * 1e9}]]
  report_checks -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 2 > $out/${kind}_paths.rpt
}
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt

# Clock insertion delay at the flops' clock pins (macros and clock gates
# left out), grouped by level. The late rising arrival is taken, derates
# included and without reconvergence credit, so skew here is the spread of
# late arrivals.
set partition_instances $::env(FLAT_INSTANCES)
set groups [dict create]
set kinds [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![dict exists $kinds $master]} {
    set lib_cell [get_lib_cells -of_objects $cell]
    dict set kinds $master [expr {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]}]
  }
  if {![dict get $kinds $master]} {
    continue
  }
  set name [get_full_name $pin]

  # spare flops have their clock tied low and no arrival
  if {[string match spare_* [file tail [get_full_name $cell]]]} {
    continue
  }
  set level top
  foreach instance $partition_instances {
    if {[string match "$instance/*" $name]} {
      set level $instance
      break
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string is alpha $arrival] || [string match -nocase *inf* $arrival]} {
    continue
  }
  dict lappend groups $level [sta::time_ui_sta $arrival]
}
set all {}
foreach level [concat top $partition_instances] {
  if {![dict exists $groups $level]} {
    puts "flat timing: no clocked register in $level"
    continue
  }
  set arrivals [lsort -real [dict get $groups $level]]
  set all [concat $all $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  figure clock_registers_$level [llength $arrivals]
  figure clock_latency_min_${level}_ns [format %.4f [expr {$first * 1e9}]]
  figure clock_latency_mean_${level}_ns [format %.4f [expr {$sum / [llength $arrivals] * 1e9}]]
  figure clock_latency_max_${level}_ns [format %.4f [expr {$last * 1e9}]]
  figure clock_skew_${level}_ns [format %.4f [expr {($last - $first) * 1e9}]]
}
if {[llength $all]} {
  set all [lsort -real $all]
  figure clock_skew_all_ns [format %.4f [expr {([lindex $all end] - [lindex $all 0]) * 1e9}]]
}

close $figures
puts "flat timing $mode $corner done"
