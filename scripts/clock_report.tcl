set modes {func capture}
set scenes {SS TT FF}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD)/6_final.odb"}]

# Each mode is timed in a session of its own, and this one gathers their
# rows. A session that stops counts as a failure.
if {![info exists ::env(MODE)]} {
  set failed 0
  set rows {}
  foreach mode $modes {
    set ::env(MODE) $mode
    set status [catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]
    unset ::env(MODE)
    set lines [lsearch -all -inline -glob [split $output "\n"] {row *}]
    if {$status || ![llength $lines]} {
      puts [join [lrange [split $output "\n"] end-20 end] "\n"]
      puts "FAIL $mode: the session stopped"
      set failed 1
    }
    foreach line $lines {
      lappend rows [lrange $line 1 end]
      if {[lindex $line end] ne "ok"} {
        set failed 1
      }
    }
  }
  puts [format "%-8s %-9s %-5s %6s %8s %8s %7s %6s %8s %8s %7s %7s  %s" \
    mode clock scene sinks earliest latest skew occ sram_min sram_max lead_min lead_max result]
  foreach row $rows {
    puts [format "%-8s %-9s %-5s %6s %8s %8s %7s %6s %8s %8s %7s %7s  %s" {*}$row]
  }
  puts "times in ps after the clock port, midway between early and late arrival"
  puts "limits at SS: core_clk 280 to 350 at every sink, link_clk at most 350, skew at most 80,"
  puts "OCC at most 50, macro clock pins 40 to 60 ahead of the flops that feed them"
  if {$failed} {
    puts "clock_report: FAIL"
    exit 1
  }
  puts "clock_report: PASS"
  exit 0
}

source flow/platform.tcl
source flow/timing.tcl

source flow/corners.tcl

read_db $odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  foreach corner $scenes {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set mode $::env(MODE)
read_mode_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set block [ord::get_db_block]

# {scene {clock seconds}} of a rising edge at PIN, midway between early and late
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
        dict lappend found $scene $clock [$path arrival]
      }
    }
    $paths finish
  }
  set result {}
  dict for {scene pairs} $found {
    set times {}
    foreach {clock time} $pairs {
      dict lappend times $clock $time
    }
    dict for {clock values} $times {
      dict set result $scene $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
  }
  return $result
}

proc arrival_ps {pin scene clock} {
  set times [arrivals $pin]
  if {![dict exists $times $scene $clock]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $scene $clock]]
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# register and macro clock pins below NET, through buffers, inverters and clock gates
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[get_property [pin_of $load] is_clock]} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc find_root {pattern master output} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern ($master)"
  }
  return [[lindex $found 0] findITerm $output]
}

# roots: the OCC outputs and the cfg_clk test mux
set roots [list \
  core_clk [find_root *core_occ* ICG* GCLK] \
  link_clk [find_root *link_occ* ICG* GCLK] \
  cfg [find_root *cfg*mux* AO22* Y]]

foreach {domain root} $roots {
  set sinks [tree_sinks [$root getNet]]
  set clocks [lsort -unique [lmap clock [get_property [pin_of $root] clocks] {get_name $clock}]]
  foreach clock $clocks {
    set macro_pins {}
    set flop_pins {}
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] isBlock]} {
        lappend macro_pins $sink
      } else {
        lappend flop_pins $sink
      }
    }

    foreach scene $scenes {
      set times {}
      foreach sink $flop_pins {
        set time [arrival_ps [pin_of $sink] $scene $clock]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set sram_times {}
      set leads {}
      foreach sink $macro_pins {
        set time [arrival_ps [pin_of $sink] $scene $clock]
        if {$time eq ""} continue
        lappend sram_times $time
        set inst [sta::find_instance [[$sink getInst] getName]]
        set data [lmap pin [get_pins -of_objects $inst -filter "direction == input && is_clock == 0"] {get_full_name $pin}]
        set feeding {}
        foreach source [get_fanin -to $data -flat -startpoints_only] {
          set at [arrival_ps $source $scene $clock]
          if {$at ne ""} {
            lappend feeding $at
          }
        }
        if {[llength $feeding]} {
          lappend leads [expr {[tcl::mathop::+ {*}$feeding] / [llength $feeding] - $time}]
        }
      }
      if {![llength $times]} continue
      set all [concat $times $sram_times]
      set earliest [tcl::mathfunc::min {*}$all]
      set latest [tcl::mathfunc::max {*}$all]
      set skew [expr {$latest - $earliest}]
      set occ [arrival_ps [pin_of $root] $scene $clock]

      set problems {}
      if {$scene eq "SS"} {
        if {$clock eq "core_clk" && ($earliest < 280.0 || $latest > 350.0)} {
          lappend problems insertion
        }
        if {$clock eq "link_clk" && $latest > 350.0} {
          lappend problems insertion
        }
        if {$skew > 80.0} {
          lappend problems skew
        }
        if {$domain ne "cfg" && $occ > 50.0} {
          lappend problems occ
        }
        if {[llength $macro_pins] && [llength $leads] != [llength $macro_pins]} {
          lappend problems macro_pins
        }
        foreach lead $leads {
          if {$lead < 40.0 || $lead > 60.0} {
            lappend problems lead
            break
          }
        }
      }
      set fields [list $mode $clock $scene [llength $all] \
        [format %.1f $earliest] [format %.1f $latest] [format %.1f $skew] [format %.1f $occ]]
      if {[llength $sram_times]} {
        lappend fields [format %.1f [tcl::mathfunc::min {*}$sram_times]] [format %.1f [tcl::mathfunc::max {*}$sram_times]]
      } else {
        lappend fields - -
      }
      if {[llength $leads]} {
        lappend fields [format %.1f [tcl::mathfunc::min {*}$leads]] [format %.1f [tcl::mathfunc::max {*}$leads]]
      } else {
        lappend fields - -
      }
      lappend fields [expr {[llength $problems] ? [join $problems ,] : "ok"}]
      puts "row $fields"
    }
  }
}
