set out $::env(CLASSES_OUT)
read_db $::env(CLASSES_DB)
set block [ord::get_db_block]

# instances of the stage
set list [open $out/instances.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $list "[$inst getName]\t[$master getName]\t[$master getType]"
}
close $list
if {$::env(CLASSES_TASK) eq "names"} {
  exit
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB\d|CKINV)} [[$inst getMaster] getName]]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { return $term }
  }
  return ""
}

# Loads of a repeater's output, through further buffers and inverters, as
# pairs of pin name and kind. The chain of repeaters is returned too. Behind
# a logic gate the search goes on for a few gates, so that such loads still
# get their register or port, marked as reached through logic.
proc sinks {inst chain {gates 0}} {
  set term [output_term $inst]
  if {$term eq "" || [$term getNet] eq "NULL"} {
    return [list [list "[$inst getName]/-" open] $chain]
  }
  set net [$term getNet]
  set found {}
  foreach port [$net getBTerms] {
    lappend found [list [$port getName] output_port]
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set next [$load getInst]
    set master [$next getMaster]
    set pin [[$load getMTerm] getName]
    set name "[$next getName]/$pin"
    if {[is_repeater $next]} {
      lassign [sinks $next [concat $chain [list [$next getName]]] $gates] more chain
      set found [concat $found $more]
    } elseif {[$master getType] eq "BLOCK"} {
      lappend found [list $name [expr {[string match fake* [$master getName]] ? "macro" : "partition"}]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend found [list $name [expr {$pin eq "SE" ? "clock_gate_test" : "clock_gate_enable"}]]
    } elseif {[$master isSequential]} {
      lappend found [list $name flop_[string tolower $pin]]
    } elseif {$gates < 3 && [output_term $next] ne ""} {
      lassign [sinks $next $chain [expr {$gates + 1}]] more
      foreach sink $more {
        lassign $sink pin kind
        if {![string match *_via_logic $kind] && $kind ne "other"} {
          set kind ${kind}_via_logic
        }
        lappend found [list $pin $kind]
      }
    } else {
      lappend found [list $name other]
    }
  }
  return [list $found $chain]
}

# driver of a repeater's input, back through buffers and inverters
proc source_of {inst} {
  set term [input_term $inst]
  if {$term eq "" || [$term getNet] eq "NULL"} {
    return [list - open]
  }
  set net [$term getNet]
  foreach port [$net getBTerms] {
    return [list [$port getName] input_port]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} { continue }
    set previous [$driver getInst]
    set master [$previous getMaster]
    if {[is_repeater $previous]} {
      return [source_of $previous]
    } elseif {[$master getType] eq "BLOCK"} {
      return [list [$previous getName] [expr {[string match fake* [$master getName]] ? "macro" : "partition"}]]
    } elseif {[string match ICG* [$master getName]]} {
      return [list [$previous getName] clock_gate]
    } elseif {[$master isSequential]} {
      return [list [$previous getName] flop]
    }
    return [list [$previous getName] logic]
  }
  return [list - undriven]
}

# Timing at both corners with the flow's constraints. scan_en is left free
# so that the shift path into SI is timed as in the shift mode.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(CLASSES_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLASSES_SPEF)
unset_case_analysis [get_ports -quiet scan_en]

foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 10000000 \
    -endpoint_path_count 1 -no_line_splits -digits 2 > $out/hold_$corner.rpt
}

# Sinks and start of every hold buffer, the clock nets of the registers at
# both ends and the buffer's own delay on the earliest arrival, which is the
# fast corner's.
proc clock_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return "-" }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "-" }
  return [[$pin getNet] getName]
}

set traces [open $out/hold_buffers.tsv w]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} { continue }
  lassign [sinks $inst {}] found chain
  lassign [source_of $inst] start start_kind
  set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_min] \
    - [get_property [get_pins [$inst getName]/A] arrival_min]}]
  foreach sink $found {
    lassign $sink pin kind
    puts $traces [join [list [$inst getName] [[$inst getMaster] getName] $start $start_kind \
      [clock_net $start] $pin $kind [clock_net [lindex [split $pin /] 0]] [llength $chain] \
      [format %.2f $delay]] \t]
  }
}
close $traces

# a few full paths through hold buffers into scan inputs and D pins
set examples [open $out/examples.rpt w]
close $examples
foreach corner {fast slow} {
  report_checks -path_delay min -scenes $corner -through [get_pins -quiet hold*/Y] \
    -to [get_pins -quiet */SI] -group_path_count 2 -format full_clock_expanded -digits 1 >> $out/examples.rpt
  report_checks -path_delay min -scenes $corner -through [get_pins -quiet hold*/Y] \
    -to [get_pins -quiet */D] -group_path_count 2 -format full_clock_expanded -digits 1 >> $out/examples.rpt
}
