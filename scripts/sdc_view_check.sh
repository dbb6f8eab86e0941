#!/bin/bash
set -u -o pipefail

sdc=${1:?sdc view}
netlist=${2:-build/6_final.v}
work=${3:-build/checks/sdc_views}
written=${4:-}
platform=${PLATFORM_DIR:?PLATFORM_DIR not set}
top=${TOP:-delphos_vca}
name=$(basename "$sdc" .sdc)

fail() {
  echo "FAIL sdc view $name: $*"
  exit 1
}

test -s "$sdc" || fail "view not found: $sdc"
test -s "$netlist" || fail "netlist not found: $netlist"
test -z "$written" || test -s "$written" || fail "written constraints not found: $written"
command -v sta > /dev/null || fail "sta not found"
mkdir -p "$work" || fail "cannot create $work"

# A fresh OpenSTA session with the slow corner's Liberty and nothing else:
# the view must be plain SDC, give every exception a reason, and read
# without a warning.
cat > "$work/$name.tcl" <<'TCL'
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks all_registers}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense}
set commands [concat $exceptions {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_input_delay set_output_delay set_driving_cell set_drive set_load
  set_input_transition set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_units
  current_design group_path set_clock_gating_check set_max_time_borrow set_min_pulse_width set_data_check}]

# plain SDC
set problems {}
set stream [open $::env(SDC)]
set number 0
set commented 0
set command ""
while {[gets $stream line] >= 0} {
  incr number
  set text [string trim $line]
  if {$command eq ""} {
    if {$text eq ""} {
      set commented 0
      continue
    }
    if {[string index $text 0] eq "#"} {
      set commented 1
      continue
    }
    set first $number
  }
  append command $line "\n"
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$word eq "set"} {
    if {![regexp {^\s*set sdc_version [0-9.]+\s*$} $command]} {
      lappend problems "line $first: variable set"
    }
  } elseif {$word ni $commands} {
    lappend problems "line $first: $word is no SDC command"
  }
  # names in braces may hold any character
  set bare [regsub -all {\{[^{}]*\}} $command {{}}]
  if {[string first "{*}" $command] >= 0} {
    lappend problems "line $first: {*}"
  }
  foreach token {$ :: /opt/ -filter} {
    if {[string first $token $bare] >= 0} {
      lappend problems "line $first: $token"
    }
  }
  foreach {match query} [regexp -all -inline {\[\s*(\S+)} $bare] {
    if {$query ni $queries} {
      lappend problems "line $first: \[$query"
    }
  }
  if {$word in $exceptions && !$commented} {
    lappend problems "line $first: $word without a reason"
  }
  set command ""
}
close $stream
if {[llength $problems]} {
  puts "not plain SDC: [llength $problems] problems, first [lrange $problems 0 4]"
  exit 1
}

# libraries and netlist
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# any warning while reading, such as a name that matches nothing, fails
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  if {$::reading} {
    puts "warning while reading: STA-$id $message"
    exit 1
  }
  ::sta::sta_warn_reported $id $message
}
set ::reading 1
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "read failed: $message"
  exit 1
}
set ::reading 0
if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
  puts "the view sourced the sign-off helper"
  exit 1
}
puts "read: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
write_sdc -no_timestamp $::env(WORK)/$::env(NAME)_read.sdc
TCL

SDC=$sdc NETLIST=$netlist WORK=$work NAME=$name PLATFORM_DIR=$platform TOP=$top \
  timeout 1800 sta -no_init -no_splash -exit "$work/$name.tcl" > "$work/$name.log" 2>&1
status=$?
grep -E "^(not plain|read|warning while|the view|Error)" "$work/$name.log"
test $status -eq 0 || fail "sta stopped ($status), see $work/$name.log"

# the same constraints as the source read in the flow, line for line, with
# values equal to 0.001 ps
if [ -n "$written" ]; then
  python3 - "$written" "$work/${name}_read.sdc" > "$work/$name.diff" <<'PYTHON'
import re
import sys

number = re.compile(r"-?\d+\.\d+")

def lines(path):
    with open(path) as text:
        return sorted(line.rstrip() for line in text if not line.startswith("#"))

def same(left, right):
    if number.sub("#", left) != number.sub("#", right):
        return False
    return all(abs(float(a) - float(b)) <= 1e-3 for a, b in zip(number.findall(left), number.findall(right)))

source, view = lines(sys.argv[1]), lines(sys.argv[2])
if len(source) != len(view):
    print(f"{len(source)} lines from the source, {len(view)} from the view")
for left, right in zip(source, view):
    if not same(left, right):
        print(f"< {left}\n> {right}")
PYTHON
  differ=$(grep -c '^[<>0-9]' "$work/$name.diff")
  test "$differ" -eq 0 || fail "differs from the source as the flow reads it, see $work/$name.diff"
  echo "same as the source read in the flow: $(grep -vc '^#' "$written") lines"
fi
echo "PASS sdc view $name: $sdc reads cleanly on $netlist"
