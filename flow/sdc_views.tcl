source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] corners.tcl]

# design, at every corner
set design $::env(DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design $::env(TOP)
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(SPEF)
  }
}
set ::clock_tree_built $::env(TREE)

# object lists as plain queries
namespace eval ::sdc_view {
  variable lines {}
  variable pending {}
  variable depth 0
}

# Brackets and dollars are literal inside braces, so most names need no
# quoting of their own. A name with a backslash, brace or space is quoted as
# a list element.
proc ::sdc_view::query {command names} {
  if {[llength $names] == 1 && [regexp {^[\w./]+$} [lindex $names 0]]} {
    return "\[$command [lindex $names 0]\]"
  }
  foreach name $names {
    if {![regexp {^[^\s{}\\"]+$} $name]} {
      return "\[$command [list $names]\]"
    }
  }
  return "\[$command {[join $names]}\]"
}

proc ::sdc_view::ports {objects} {
  set bits {}
  set names {}
  foreach port $objects {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend bits $base $index
    } else {
      lappend names $name
    }
  }
  dict for {base indices} $bits {
    if {[llength [lsort -unique $indices]] == [llength [get_ports -quiet $base]]} {
      lappend names "$base\[*\]"
    } else {
      foreach index [lsort -integer -unique $indices] {
        lappend names "$base\[$index\]"
      }
    }
  }
  return [query get_ports [lsort $names]]
}

proc ::sdc_view::word {value} {
  set pointer {^_[0-9a-f]+_p_(\w+)$}
  if {[llength $value] > 0 && [regexp $pointer [lindex $value 0] -> type]} {
    foreach object $value {
      if {![regexp $pointer $object -> other] || $other ne $type} {
        error "mixed object list: $value"
      }
    }
    set names [lsort -unique [lmap object $value {get_full_name $object}]]
    switch $type {
      Port { return [ports $value] }
      Pin { return [query get_pins $names] }
      Clock { return [query get_clocks $names] }
      Instance { return [query get_cells $names] }
      Net { return [query get_nets $names] }
      LibertyCell {
        return [query get_lib_cells [lsort -unique [lmap object $value {string cat */ [$object name]}]]]
      }
      default { error "no query for $type objects" }
    }
  }
  if {[string is double -strict $value] && [regexp {[.eE]} $value]} {
    set value [string trimright [string trimright [format %.6f $value] 0] .]
  }
  return [list $value]
}

proc ::sdc_view::record {command arguments} {
  variable lines
  variable pending
  foreach line $pending {
    if {$line ne "" || ([llength $lines] && [lindex $lines end] ne "")} {
      lappend lines $line
    }
  }
  set pending {}
  lappend lines [join [concat $command [lmap value $arguments {word $value}]]]
}

# Every constraint command is recorded with its arguments as evaluated, so
# that what the source computes reaches the view as numbers and names.
foreach command {
  create_clock create_generated_clock group_path set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_false_path
  set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay
  set_propagated_clock set_sense set_case_analysis set_drive
  set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area
  set_max_capacitance set_max_fanout set_max_transition set_min_capacitance
  set_operating_conditions set_port_fanout_number set_resistance
  set_timing_derate set_voltage set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
  unset_case_analysis unset_clock_latency unset_clock_transition
  unset_clock_uncertainty unset_disable_timing unset_input_delay
  unset_output_delay unset_path_exceptions unset_propagated_clock
  unset_timing_derate
} {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::sdc_view::source_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {$::sdc_view::depth == 0} {
      ::sdc_view::record COMMAND $args
    }
    incr ::sdc_view::depth
    try {
      return [uplevel 1 [linsert $args 0 ::sdc_view::source_COMMAND]]
    } finally {
      incr ::sdc_view::depth -1
    }
  }]
}

# The mode files are read command by command, so that each comment goes
# with the first constraint below it. A project file that they source is
# read the same way; any other file, such as the sign-off helper, is only
# evaluated.
proc ::sdc_view::read {file} {
  variable pending
  set previous [info script]
  info script $file
  set stream [open $file]
  set command ""
  while {[gets $stream line] >= 0} {
    if {$command eq ""} {
      set text [string trim $line]
      if {$text eq "" || [string index $text 0] eq "#"} {
        lappend pending $text
        continue
      }
    }
    append command $line "\n"
    if {[string index $line end] ne "\\" && [info complete $command]} {
      uplevel #0 $command
      set command ""
    }
  }
  close $stream
  info script $previous
  if {$command ne ""} {
    error "$file ends inside a command"
  }
}

rename ::source ::sdc_view::tcl_source
proc ::source {args} {
  set file [lindex $args end]
  if {[file normalize [file dirname $file]] eq [file normalize constraints]} {
    ::sdc_view::read $file
  } else {
    uplevel 1 [linsert $args 0 ::sdc_view::tcl_source]
  }
}

# The port budgets measure the tree while the file is read, and OpenSTA
# passes no edge through a clock gate that test_mode holds open, so the case
# on test_mode is applied after the read, as in the flow.
set mode $::env(MODE)
set source_file constraints/$mode.sdc
set test_mode_case {}
rename ::sta::set_case_analysis_cmd ::sta::set_case_analysis_now
proc ::sta::set_case_analysis_cmd {pin value} {
  if {[get_full_name $pin] eq "test_mode"} {
    lappend ::test_mode_case $pin $value
  } else {
    ::sta::set_case_analysis_now $pin $value
  }
}
set ::reading_constraints 1
::sdc_view::read $source_file
set ::reading_constraints 0
rename ::sta::set_case_analysis_cmd {}
rename ::sta::set_case_analysis_now ::sta::set_case_analysis_cmd
foreach {pin value} $test_mode_case {
  ::sta::set_case_analysis_cmd $pin $value
}

# The port budgets propagate the clocks once the tree is built, which the
# reading tool has to do as well.
set propagated [lmap clock [all_clocks] {
  if {![$clock is_propagated]} continue
  get_name $clock
}]
if {[llength $propagated]} {
  lappend ::sdc_view::lines "" "# clocks through the built tree, from which the reference pins count" \
    "set_propagated_clock [::sdc_view::query get_clocks [lsort $propagated]]"
}

# view
set out [open $::env(OUT) w]
puts $out "# $mode mode of $::env(TOP), written by flow/sdc_views.tcl from $source_file"
puts $out "# with every value resolved on [file tail $design]"
puts $out "set sdc_version 2.1"
puts $out "set_units -time ps -capacitance fF"
puts $out ""
puts $out [join $::sdc_view::lines "\n"]
close $out
puts "$::env(OUT): [llength [lsearch -all -regexp $::sdc_view::lines {^[a-z]}]] commands"

# the constraints as OpenSTA holds them, for the check to compare against
if {[info exists ::env(WRITTEN)] && $::env(WRITTEN) ne ""} {
  write_sdc -no_timestamp $::env(WRITTEN)
}
