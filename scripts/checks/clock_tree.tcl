# -----------------------------------------------------------------------------
# clock_tree.tcl : insertion delay and skew of both trees and flat
# -----------------------------------------------------------------------------

# Run from the project root:
#   sta -no_init -exit scripts/checks/clock_tree.tcl
# CHECK_STAGE, CHECK_CLUSTER_DB and CHECK_TOP_DB select estimated views
# of unrouted databases (see flat_design.tcl).

source scripts/checks/flat_design.tcl

set partition_max_ps  300.0
set top_max_ps        225.0
set through_max_ps    551.0
set insertion_max_ps  595.0
set skew_max_ps       100.0
set skew_target_ps     50.0
set flat_corners {slow typical fast}
set block_view   build/rme_cluster/trim/rme_cluster_slow.lib

set failures 0
proc fail {message} {
  global failures
  puts "clock_tree: FAIL $message"
  incr failures
}

proc sinks {} {
  return [all_registers -clock [get_clocks clk] -clock_pins]
}

if {[info exists ::env(SESSION)]} {
  set session $::env(SESSION)
  set views   $::env(SESSION_VIEWS)
  set ::clock_tree_built 1

  # Latency counts from an ideal edge at the clk pin. The SDC's driving cell
  # would add its own delay, about 20 ps, to every sink.
  set ::ideal_drivers 1

  # ===========================================================================
  # Partition tree, alone and nominal at SS
  # ===========================================================================

  if {$session eq "partition"} {
    read_libraries slow
    lassign [dict get $views rme_cluster] netlist spef
    read_verilog $netlist
    link_design rme_cluster
    read_spef $spef
    foreach problem [link_problems {}] {
      fail "rme_cluster: $problem"
    }
    read_sdc flow/rme_cluster.func.sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate

    set range [arrival_range [sinks]]
    dict with range {
      puts [format "clock_tree: rme_cluster slow nominal: %d sinks, %.1f to %.1f ps from the clk pin (latest %s), limit %.0f ps" \
        $count $earliest $latest $latest_pin $partition_max_ps]
      if {$unclocked > 0 || $count == 0} {
        fail "rme_cluster: $unclocked of $count sinks get no rising clock edge"
      }
      if {$latest > $partition_max_ps} {
        fail [format "rme_cluster: insertion %.1f ps at %s, limit %.0f ps" $latest $latest_pin $partition_max_ps]
      }
    }
  }

  # ===========================================================================
  # Top tree to the partition pins, nominal at SS
  # ===========================================================================

  if {$session eq "top"} {
    read_libraries slow $::env(SESSION_BLOCK_VIEW)
    lassign [dict get $views rme_top] netlist spef
    read_verilog $netlist
    link_design rme_top
    read_spef $spef
    foreach problem [link_problems {}] {
      fail "rme_top: $problem"
    }
    read_sdc flow/rme_top.func.sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate

    set pins {}
    foreach copy $copies {
      set pin [get_pins -quiet $copy/clk]
      if {$pin eq "" || [get_property [get_cells $copy] ref_name] ne "rme_cluster"} {
        fail "rme_top: no partition pin $copy/clk"
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![finite $arrival]} {
        fail "rme_top: $copy/clk gets no rising clock edge"
        continue
      }
      lappend pins [format "%s %.1f" $copy $arrival]
      if {$arrival > $top_max_ps} {
        fail [format "rme_top: %.1f ps to %s/clk, limit %.0f ps" $arrival $copy $top_max_ps]
      }
    }
    puts "clock_tree: rme_top slow nominal: partition pins [join $pins {, }] ps, limit [format %.0f $top_max_ps] ps"

    # The top's own sinks are delayed to match the partitions' latency, so
    # they are reported here and judged in the flat design.
    set range [arrival_range [sinks]]
    dict with range {
      puts [format "clock_tree: rme_top slow nominal: %d own sinks, %.1f to %.1f ps, not judged alone" \
        $count $earliest $latest]
    }
  }

  # ===========================================================================
  # Flat design at one corner, with derates and nominal
  # ===========================================================================

  if {[string match flat/* $session]} {
    set corner [lindex [split $session /] 1]
    read_libraries $corner
    read_flat $views
    foreach problem [link_problems $copies] {
      fail "flat $corner: $problem"
    }
    read_sdc flow/rme_top.func.sdc
    set_propagated_clock [all_clocks]

    # Derated skew runs from the earliest early arrival to the latest late
    # one, so that it holds the spread that the 5% derates add to the
    # unshared branches of the four copies.
    set pins [sinks]
    set partition_pins {}
    foreach pin $pins {
      if {[string match u_cluster_* [get_full_name $pin]]} {
        lappend partition_pins $pin
      }
    }
    set range [arrival_range $pins]
    set through [arrival_range $partition_pins]
    dict with range {
      set skew [expr {$latest - $earliest}]
      puts [format "clock_tree: flat %-7s derated: %d sinks, insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), earliest %s, latest %s" \
        $corner $count $latest $insertion_max_ps $skew $skew_max_ps $earliest_pin $latest_pin]
      if {$unclocked > 0 || $count == 0} {
        fail "flat $corner: $unclocked of $count sinks get no rising clock edge"
      }
      if {$latest > $insertion_max_ps} {
        fail [format "flat %s: insertion %.1f ps at %s, limit %.0f ps" $corner $latest $latest_pin $insertion_max_ps]
      }
      if {$skew > $skew_max_ps} {
        fail [format "flat %s: skew %.1f ps from %s to %s, limit %.0f ps" \
          $corner $skew $earliest_pin $latest_pin $skew_max_ps]
      }
    }
    set partition_latest [dict get $through latest]
    if {$corner eq "slow"} {
      puts [format "clock_tree: flat slow    derated: %d partition sinks, latest %.1f ps through both trees (limit %.0f)" \
        [dict get $through count] $partition_latest $through_max_ps]
      if {[dict get $through count] == 0} {
        fail "flat slow: no sink inside a partition copy"
      } elseif {$partition_latest > $through_max_ps} {
        fail [format "flat slow: %.1f ps through both trees at %s, limit %.0f ps" \
          $partition_latest [dict get $through latest_pin] $through_max_ps]
      }
    }

    unset_timing_derate
    set range [arrival_range $pins]
    dict with range {
      set skew [expr {$latest - $earliest}]
      puts [format "clock_tree: flat %-7s nominal: insertion %.1f ps, skew %.1f ps against the %.0f ps target, %s" \
        $corner $latest $skew $skew_target_ps [expr {$skew <= $skew_target_ps ? "met" : "not met"}]]
    }
  }

  puts "clock_tree: session $session [expr {$failures ? "FAIL" : "PASS"}]"
  exit 0
}

# =============================================================================
# Sessions
# =============================================================================

# Each session runs when its own inputs exist, so that a level already built
# is measured while the other is missing.
set views [level_views clock_tree]
set cluster_inputs [expr {[dict exists $views rme_cluster] && [file exists flow/rme_cluster.func.sdc]}]
set top_inputs     [expr {[dict exists $views rme_top] && [file exists flow/rme_top.func.sdc]}]
foreach path [list $block_view flow/rme_cluster.func.sdc flow/rme_top.func.sdc] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
foreach level {rme_cluster rme_top} {
  if {![dict exists $views $level]} {
    incr failures
  }
}

set ::env(SESSION_BLOCK_VIEW) $block_view
file mkdir build/checks/clock_tree
set sessions {}
if {$cluster_inputs} {
  lappend sessions partition
}
if {$top_inputs && [file exists $block_view]} {
  lappend sessions top
}
if {$cluster_inputs && $top_inputs} {
  foreach corner $flat_corners {
    lappend sessions flat/$corner
  }
}
foreach session $sessions {
  if {![run_session clock_tree $session $views build/checks/clock_tree/[string map {/ _} $session].log]} {
    incr failures
  }
}

if {$failures > 0} {
  puts "clock_tree: FAIL $failures, [llength $sessions] of 5 sessions run"
  exit 1
}
puts "clock_tree: PASS both trees within their budgets, flat insertion and skew within the limits at every corner"
exit 0
