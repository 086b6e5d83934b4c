# -----------------------------------------------------------------------------
# flat_timing.tcl : top timed with every partition copy's parasitics
# -----------------------------------------------------------------------------

# Run from the project root:
#   sta -no_init -exit scripts/checks/flat_timing.tcl
# CHECK_STAGE, CHECK_CLUSTER_DB and CHECK_TOP_DB select estimated views
# of unrouted databases (see flat_design.tcl).

source scripts/checks/flat_design.tcl

set modes   {func shift}
set corners {slow typical fast}
set failures 0
proc fail {message} {
  global failures
  puts "flat_timing: FAIL $message"
  incr failures
}

if {[info exists ::env(SESSION)]} {
  lassign [split $::env(SESSION) /] mode corner
  set views $::env(SESSION_VIEWS)
  set name  "$mode $corner"

  # ===========================================================================
  # Flat design
  # ===========================================================================

  read_libraries $corner
  read_flat $views
  foreach problem [link_problems $copies] {
    fail "$name: $problem"
  }

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
  # shift every register behind a clock gate would go untimed. SE is held at
  # 0 on each gate instead, which leaves the gate open under its free enable.
  if {$mode eq "shift"} {
    suppress_msg 1521
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
    if {[llength $gates] > 0} {
      set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
  }

  set ::clock_tree_built 1
  read_sdc flow/rme_top.$mode.sdc
  set_propagated_clock [all_clocks]

  # ===========================================================================
  # Timed endpoints
  # ===========================================================================

  set clock_pins [all_registers -clock_pins]
  set range [arrival_range $clock_pins]
  if {[dict get $range unclocked] > 0} {
    fail "$name: [dict get $range unclocked] of [llength $clock_pins] register clock pins get no rising clock edge"
  }

  # The timer lists an endpoint that only a set_max_delay from an unclocked
  # port bounds (the raw resets) as unconstrained. Such an endpoint has a
  # timed path and is counted apart.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set listed {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
      lappend listed $pin_name
    } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints?} $line]} {
      fail "$name: check_setup line not understood: [string trim $line]"
    }
  }
  set bounded 0
  set unconstrained {}
  foreach pin_name $listed {
    set pin  [get_pins -quiet $pin_name]
    set path [expr {$pin eq "" ? "" : [lindex [find_timing_paths -to $pin -path_delay max] 0]}]
    if {$path ne "" && [finite [get_property $path slack]]} {
      incr bounded
    } else {
      lappend unconstrained $pin_name
    }
  }
  if {[llength $unconstrained] > 0} {
    fail "$name: [llength $unconstrained] unconstrained endpoints, for example [lindex $unconstrained 0]"
  }
  puts "flat_timing: $mode $corner: [llength $clock_pins] register clock pins clocked, $bounded endpoints bounded by set_max_delay alone"

  # ===========================================================================
  # Slack
  # ===========================================================================

  foreach {side delay} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
    set path  [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || ![finite $worst]} {
      fail "$name: no $side path is timed"
      continue
    }
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    puts [format "flat_timing: %-5s %-4s %-5s WNS %9.1f ps  TNS %11.1f ps  worst %s -> %s" \
      $mode $corner $side $worst $total $from $to]
    if {$worst < 0} {
      fail [format "%s: %s slack %.1f ps (TNS %.1f ps) from %s to %s" $name $side $worst $total $from $to]
    }
  }

  # ===========================================================================
  # Paths across each partition's pins
  # ===========================================================================

  # These paths are the ones that neither level's own sign-off times, so
  # each copy's worst is reported apart.
  foreach copy $copies {
    set line [format "flat_timing: %-5s %-4s %s" $mode $corner $copy]
    foreach {side delay} {setup max hold min} {
      foreach {direction label} {input into output "out of"} {
        set pins [get_pins -quiet $copy/* -filter "direction == $direction"]
        set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        if {$path eq "" || ![finite [get_property $path slack]]} {
          fail "$name: no $side path $label $copy is timed"
          continue
        }
        set slack [get_property $path slack]
        append line [format "  %s %s %.1f" $side [lindex $label 0] $slack]
        if {$slack < 0} {
          fail [format "%s: %s slack %.1f ps %s %s from %s to %s" $name $side $slack $label $copy \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    puts "$line ps"
  }

  puts "flat_timing: session $mode/$corner [expr {$failures ? "FAIL" : "PASS"}]"
  exit 0
}

# =============================================================================
# One session per mode and corner
# =============================================================================

set views [level_views flat_timing]
foreach level {rme_cluster rme_top} {
  if {![dict exists $views $level]} {
    incr failures
  }
}
foreach mode $modes {
  if {![file exists flow/rme_top.$mode.sdc]} {
    fail "missing flow/rme_top.$mode.sdc"
  }
}
if {$failures > 0} {
  puts "flat_timing: FAIL inputs missing"
  exit 1
}

file mkdir build/checks/flat_timing
foreach mode $modes {
  foreach corner $corners {
    if {![run_session flat_timing $mode/$corner $views build/checks/flat_timing/${mode}_$corner.log]} {
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "flat_timing: FAIL $failures of [expr {[llength $modes] * [llength $corners]}] sessions"
  exit 1
}
puts "flat_timing: PASS setup and hold met in every mode at every corner"
exit 0
