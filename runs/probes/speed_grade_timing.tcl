# Timing of one stage database by path class. It runs under the layout
# flow's run target, so that the stage loads with the flow's own corners,
# constraints and parasitics. STUDY_RC is placement, global_routing or spef
# (the stage's own extraction), and STUDY_TASK=cells counts cells alone.

source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(STUDY_OUT)
file mkdir $out
set level $::env(DESIGN_NAME)
set task [expr {[info exists ::env(STUDY_TASK)] ? $::env(STUDY_TASK) : "timing"}]

proc note {text} {
  puts "study: $text"
  puts $::summary $text
}
set summary [open $out/summary.txt w]

# cells by Vt and by name prefix
if {$task eq "cells"} {
  read_db $::env(RESULTS_DIR)/$::env(STUDY_STAGE).odb
} else {
  load_design $::env(STUDY_STAGE).odb $::env(STUDY_SDC)
}
set block [ord::get_db_block]
array set by_vt {R 0 L 0 SL 0}
array set by_prefix {}
set others 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match spare_* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr others
    continue
  }
  incr by_vt($vt)
  if {[regexp {^(clkbuf|clkload|clkinv|delaybuf)} $name]} {
    incr by_prefix(clock)
  } elseif {![regexp {[.$\\]} $name] && [regexp {^([A-Za-z_]+?)_?[0-9]+$} $name -> prefix]} {
    incr by_prefix($prefix)
  } else {
    incr by_prefix(netlist)
  }
}
set cells [expr {$by_vt(R) + $by_vt(L) + $by_vt(SL)}]
note "stage $::env(STUDY_STAGE) of $level"
note [format "cells %d SLVT %d LVT %d RVT %d SLVT share %.2f%% other masters %d" \
  $cells $by_vt(SL) $by_vt(L) $by_vt(R) [expr {100.0 * $by_vt(SL) / $cells}] $others]
foreach prefix [lsort [array names by_prefix]] {
  note "cells named $prefix $by_prefix($prefix)"
}
if {$task eq "cells"} {
  close $summary
  exit
}

if {$::env(STUDY_CLOCK) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {$::env(STUDY_RC) eq "spef"} {
  read_spef $::env(RESULTS_DIR)/$::env(STUDY_STAGE).spef
} else {
  estimate_parasitics -$::env(STUDY_RC)
}

# A path's start or end is a port of a group, a memory macro, a partition
# pin, a collar or test-fabric register, or another register.
proc port_group {name} {
  foreach {pattern group} {
    rst_n reset  scan_* scan  test_mode scan  scan_en scan
    hdr* hdr  tenant_* tenant  cfg_* cfg  vec_* vec  lane* lane  free_* free
    bist_* bist  axi_* axi
  } {
    if {[string match $pattern $name]} { return $group }
  }
  return other
}

proc kind {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    return "port [port_group [regsub {\[.*$} $name {}]]"
  }
  set inst [get_property $pin instance]
  set ref [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[regexp {^(fake\w+)} $ref -> macro]} {
    return "macro $macro [regsub {\.u_macro$} $name {}]"
  }
  if {[string match u_lane* $name] || [string match u_merge* $name]} {
    return "partition [lindex [split $name /] 0] [port_group [lindex [split [get_full_name $pin] /] end]]"
  }
  if {[string match *.u_collar.* $name]} {
    return collar
  }
  if {[regexp {^(bist_\w+_pin|fabric_)} $name]} {
    return fabric
  }
  return "register $name"
}

# loop stages of the lane by the register that ends them
set loop_stages {
  L0 {header1 key_shift1 length_shift1 key_width1 field_width1 rule_shift1 rule_add1 remaining1
      early_truncated1 depth_error1}
  L1 {key2 length_field2 rule_shift2 rule_add2 truncated2 depth_error2 first_container2}
  L2 {key3 next_offset3 truncated3 depth_error3 first_container3}
  L3 {entry4 ends4 status4 writes4 next_offset4}
  L4 {context0 rule0 remaining0 active idle_pass context1 context2 context3 context4}
}
set extractor_stages {
  funnel {field_window2 extract_shift2 extract_width2 used2 used3 field3}
  placement {data4 mask4 slice_drop4}
}

proc register_base {name} {
  regsub {\$.*$} $name {} name
  regsub {\\?\[.*$} $name {} name
  return $name
}

proc class_of {start end} {
  lassign $start start_kind start_a start_b
  lassign $end end_kind end_a end_b
  if {$start_kind eq "port" && $start_a eq "reset"} { return "reset" }
  if {$start_kind eq "port"} { return "in $start_a" }
  if {$end_kind eq "port"} { return "out $end_a" }
  if {$start_kind eq "partition"} { return "from $start_a $start_b" }
  if {$end_kind eq "partition"} { return "to $end_a $end_b" }
  if {$start_kind eq "collar" || $end_kind eq "collar"} { return "collar" }
  if {$start_kind eq "fabric" || $end_kind eq "fabric"} { return "test fabric" }
  if {$::level eq "parser_lane"} {
    if {$end_kind eq "macro" && $end_a eq "fakeram_256x64"} { return "loop L2 bank address" }
    if {$start_kind eq "macro" && $start_a eq "fakeram_256x64"} { return "loop L3 bank read" }
    if {$end_kind eq "macro" && $end_a eq "fakeregfile_64x64"} { return "extractor vector-buffer write" }
  }
  if {$start_kind eq "macro"} { return "read $start_a" }
  if {$end_kind eq "macro"} { return "write $end_a" }
  set end_name [register_base $end_a]
  if {$::level eq "parser_lane" && [string match u_loop.* $end_name]} {
    set local [string range $end_name 7 end]
    foreach {stage names} $::extractor_stages {
      if {$local in $names} { return "extractor $stage" }
    }
    foreach {stage names} $::loop_stages {
      if {$local in $names} { return "loop $stage" }
    }
  }
  set unit [lindex [split $end_name .] 0]
  if {[string match u_* $unit]} { return "logic $unit" }
  return "logic top"
}

# Worst path of every endpoint at one corner, classed. Scan inputs form a
# class of their own. The functional constraints time them for hold alone,
# but the placed database still has them on D and lacks that exception, so
# their setup is counted apart.
proc endpoints {check corner file} {
  set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set list [open $file w]
  set found {}
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    if {$slack eq "INF" || $slack eq ""} { continue }
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set class [class_of [kind $start] [kind $end]]
    if {[string match */SI $end_name]} {
      set class [expr {$check eq "max" ? "scan input, setup" : "scan input"}]
    }
    puts $list [join [list [format %.1f $slack] $class $start_name $end_name] \t]
    lappend found [list $slack $class $start_name $end_name $start $end]
  }
  close $list
  return $found
}

set setup [endpoints max slow $out/setup_slow.tsv]
set hold [endpoints min fast $out/hold_fast.tsv]
if {![llength $setup] || ![llength $hold]} {
  error "no timed endpoints in $::env(STUDY_STAGE) of $level"
}

# setup figures, scan inputs apart
set functional [lsearch -all -inline -not -index 1 -exact $setup "scan input, setup"]
set worst 1e9
set total 0.0
foreach item $functional {
  set slack [lindex $item 0]
  if {$slack < $worst} { set worst $slack }
  if {$slack < 0} { set total [expr {$total + $slack}] }
}
note [format "setup at SS: WNS %.1f ps TNS %.1f ps over %d endpoints" $worst $total [llength $functional]]
foreach limit {0 -20 -40 -65} {
  set count 0
  foreach item $functional {
    if {[lindex $item 0] < $limit} { incr count }
  }
  note "setup endpoints under $limit ps: $count"
}
set scan_fails 0
foreach item $setup {
  if {[lindex $item 1] eq "scan input, setup" && [lindex $item 0] < 0} { incr scan_fails }
}
note "scan inputs with setup under 0 ps: $scan_fails"
set worst_hold 1e9
set hold_fails 0
foreach item $hold {
  set slack [lindex $item 0]
  if {$slack < $worst_hold} { set worst_hold $slack }
  if {$slack < 0} { incr hold_fails }
}
note [format "hold at FF: worst %.1f ps, %d endpoints under 0 ps" $worst_hold $hold_fails]
set slow_hold [lindex [find_timing_paths -path_delay min -corner slow -group_path_count 1] 0]
if {$slow_hold ne ""} {
  note [format "hold at SS: worst %.1f ps at %s" [get_property $slow_hold slack] \
    [get_full_name [get_property $slow_hold endpoint]]]
}

# worst per class at both corners
proc worst_by_class {items} {
  set worst [dict create]
  foreach item $items {
    set class [lindex $item 1]
    if {![dict exists $worst $class] || [lindex $item 0] < [lindex [dict get $worst $class] 0]} {
      dict set worst $class $item
    }
  }
  return $worst
}
set setup_worst [worst_by_class $setup]
set hold_worst [worst_by_class $hold]
set count [dict create]
foreach item $setup {
  if {[lindex $item 0] < 0} { dict incr count [lindex $item 1] }
}
note "class | setup SS | failing | hold FF | setup path | hold path"
foreach class [lsort -unique [concat [dict keys $setup_worst] [dict keys $hold_worst]]] {
  set line [list $class]
  if {[dict exists $setup_worst $class]} {
    lassign [dict get $setup_worst $class] slack - from to
    lappend line [format %.1f $slack] [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
    set setup_path "$from -> $to"
  } else {
    lappend line - -
    set setup_path -
  }
  if {[dict exists $hold_worst $class]} {
    lassign [dict get $hold_worst $class] slack - from to
    lappend line [format %.1f $slack]
    set hold_path "$from -> $to"
  } else {
    lappend line -
    set hold_path -
  }
  note "[join $line { | }] | $setup_path | $hold_path"
}

# full reports of each class's worst paths
set reports [open $out/paths.rpt w]
foreach {check corner worst label} [list max slow $setup_worst "setup at SS" min fast $hold_worst "hold at FF"] {
  dict for {class item} $worst {
    lassign $item slack - - - from to
    puts $reports "class $class, $label"
    with_output_to_variable text [list report_checks -path_delay $check -corner $corner -from $from -to $to \
      -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1]
    puts $reports $text
  }
}
close $reports
close $summary
