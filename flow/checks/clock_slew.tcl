set out $::env(SLEW_OUT)
file mkdir [file dirname $out]
file delete -force $out

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)
read_spef $::env(SLEW_SPEF)

# A master that no library holds is linked as an empty box, and its pins
# would drop out of the walk below unseen.
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    incr unlinked
    puts "clock slew: no library cell for [get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {$unlinked} {
  error "clock slew: $unlinked instances without a library cell"
}

set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# Walk every clock net from the clock sources down to the clock pins of the
# registers and macros. The walk follows the netlist, not the timer's clock
# propagation, so a pin that the timer leaves without a clock is listed too.
proc kind_of {pin} {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  set lib_pin [get_property $pin liberty_port]
  if {$lib_cell eq "" || $lib_pin eq ""} {
    return unlinked
  }
  set clock_pin [get_property $lib_pin is_clock]
  if {[get_property $lib_cell is_clock_gate]} {
    return [expr {$clock_pin ? "gate" : "data"}]
  }
  if {[get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  set storage [expr {[get_property $lib_cell is_sequential] ? "register" : "macro"}]
  if {$clock_pin} {
    return $storage
  }
  if {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
    return data
  }
  return logic
}

proc loads_of {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return {}
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend loads $pin [kind_of $pin]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend loads $port port
  }
  return $loads
}

set rows {}
set visited [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {![dict exists $visited $name]} {
      dict set visited $name 1
      lappend rows [list $source source]
      lappend queue $source
    }
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set driver [lindex $queue $next]
  foreach {load kind} [loads_of $driver] {
    set name [get_full_name $load]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    lappend rows [list $load $kind]
    if {$kind in {port register macro data unlinked}} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      set output_name [get_full_name $output]
      if {![dict exists $visited $output_name]} {
        dict set visited $output_name 1
        lappend rows [list $output $kind]
        lappend queue $output
      }
    }
  }
}

# A clock net without parasitics would be timed as a bare pin load, which
# reads a low slew, so every driver of the walk must be annotated.
set report [file rootname $out].annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set unannotated [dict create]
set section ""
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set section found
  } elseif {$section eq "found" && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
close $handle
if {$section eq ""} {
  error "clock slew: annotation report $report not understood"
}
set bare 0
foreach driver $queue {
  if {[dict exists $unannotated [get_full_name $driver]]} {
    incr bare
    puts "clock slew: no parasitics on the clock net of [get_full_name $driver]"
  }
}
if {$bare} {
  error "clock slew: $bare clock nets without parasitics"
}

# clock pins of registers that no clock net reaches, such as spare flops
# with their clock tied
set unreached 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $visited [get_full_name $pin]]} {
    incr unreached
    puts "clock slew: no clock net reaches [get_full_name $pin]"
  }
}
puts "clock slew: $unreached register clock pins outside the clock network"

# Slews in ps, written to a side file that is renamed at the end, so that a
# session that stops leaves no table.
proc ps {value} {
  format %.3f [expr {[sta::time_ui_sta $value] * 1e12}]
}

set temporary $out.partial
set table [open $temporary w]
puts $table "pin\tkind\tclocks\trise_ps\tfall_ps"
foreach row $rows {
  lassign $row pin kind
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_property $clock name}]]
  if {![llength $clocks]} {
    set clocks -
  }
  puts $table [join [list [get_full_name $pin] $kind [join $clocks ,] \
    [ps [get_property $pin slew_max_rise]] [ps [get_property $pin slew_max_fall]]] \t]
}
close $table
file rename -force $temporary $out
puts "clock slew: [llength $rows] pins of the clock network in $out"
