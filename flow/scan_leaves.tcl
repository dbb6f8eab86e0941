# Scan chains along the clock tree's leaves, sourced by cts.tcl once the tree
# is built.
#
# Placement cut each chain from one clock domain and stitched it by position
# alone, so that neighbours on a chain often hang on different leaves of the
# tree and see its skew on their scan path. Hold repair paid a delay cell on
# nearly every such hop. Here every chain keeps its flops, its ends and its
# length; inside it, the flops of one leaf net follow each other, and the
# leaves follow in the order that the placed chain first reached them, so
# that the chain still runs through the die in the same strip. Only the hops
# between leaves keep the tree's skew.

namespace eval scan_leaves {
  # the scan input pins of flops reached from NET, through buffers
  proc si_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[string match scan_chain*_out_gate [$inst getName]]} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend queue $out
          }
        }
      }
    }
    return $found
  }

  # the flops of chain INDEX in their order, from its input gate to its output gate
  proc chain {block index} {
    set net [$block findNet "scan_chain${index}_in"]
    if {$net eq "NULL"} {
      error "scan chain $index has no input net"
    }
    set flops {}
    while {1} {
      set loads [si_loads $net]
      if {[llength $loads] != 1} {
        error "scan chain $index: [llength $loads] scan loads on [$net getName]"
      }
      set inst [[lindex $loads 0] getInst]
      if {[string match scan_chain*_out_gate [$inst getName]]} {
        return $flops
      }
      lappend flops $inst
      if {[llength $flops] > 1000000} {
        error "scan chain $index does not end"
      }
      set net [[$inst findITerm QN] getNet]
    }
  }

  # Buffers left without loads by the new stitching go, with their nets.
  proc sweep {block} {
    set removed 0
    set again 1
    while {$again} {
      set again 0
      foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] eq "CLOCK"} continue
        if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $out
          incr removed
          set again 1
        }
      }
    }
    return $removed
  }

  proc restitch {block chains} {
    set hops_before 0
    set hops_after 0
    for {set index 0} {$index < $chains} {incr index} {
      set flops [chain $block $index]
      set groups [dict create]
      set previous ""
      foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr hops_before
        }
        set previous $leaf
        dict lappend groups $leaf $inst
      }
      set order [concat {*}[dict values $groups]]
      incr hops_after [expr {[dict size $groups] - 1}]
      # a chain must not end on a synchronizer's first stage
      while {[string match *sync_stage1* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
      }

      set previous [$block findNet "scan_chain${index}_in"]
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set out [[$block findInst "scan_chain${index}_out_gate"] findITerm A]
      $out disconnect
      $out connect $previous
      puts "scan chain $index: [llength $order] flops on [dict size $groups] leaves"
    }
    puts "scan hops between leaves: $hops_before before, $hops_after after"
    puts "buffers left without loads: [sweep $block]"
  }
}
