# -----------------------------------------------------------------------------
# handoff_views.tcl : hand-off views read back together
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/handoff_views.tcl
# CHECK_HANDOFF_DIR replaces build/handoff.

source scripts/checks/flat_design.tcl

set views    [expr {[info exists ::env(CHECK_HANDOFF_DIR)] ? $::env(CHECK_HANDOFF_DIR) : "build/handoff"}]
set platform $flow_home/platforms/asap7
set corners  {slow typical fast}
set modes    {func shift}
set failures 0
proc fail {message} {
  global failures
  puts "handoff_views: FAIL $message"
  incr failures
}

# Bit names of a list of pins, without bus names and supplies
proc bit_names {names supplies} {
  set bits {}
  foreach name $names {
    if {$name in $supplies || [lsearch -glob $names "$name\\\[*"] >= 0} {
      continue
    }
    lappend bits $name
  }
  return [lsort $bits]
}

proc names_outside {names others} {
  set outside {}
  foreach name $names {
    if {$name ni $others} {
      lappend outside $name
    }
  }
  return $outside
}

proc compare_names {label expected found} {
  set missing [names_outside $expected $found]
  set extra   [names_outside $found $expected]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    fail "$label: [llength $missing] ports missing ([lrange $missing 0 2]), [llength $extra] extra ([lrange $extra 0 2])"
  }
}

if {[info exists ::env(SESSION)]} {
  lassign [split $::env(SESSION) /] level mode
  set name "$level $mode"

  # ===========================================================================
  # Physical views
  # ===========================================================================

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $platform/lef/$lef.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  # The top reads the partition copies as their abstract, as its sign-off
  # does, and each level's own abstract is held to its netlist.
  set blocks [expr {$level eq "rme_top" ? {rme_cluster rme_top} : {rme_cluster}}]
  foreach block $blocks {
    read_lef $views/$block.lef
  }

  # ===========================================================================
  # Liberty at every corner
  # ===========================================================================

  # The kit's views are read as the flow reads them. Its typical-only macro
  # views are read once for each corner, which the reader reports as a
  # library read twice (STA-1140), and the kit's own suppression of STA-1212
  # is taken back before the blocks' views are read.
  set ::env(PLATFORM_DIR) $platform
  set ::env(FLOW_CORNERS) $corners
  unset -nocomplain ::env(BLOCK_VIEWS)
  suppress_message STA 1140
  source flow/libraries.tcl
  unsuppress_message STA 1140
  unsuppress_message STA 1212

  foreach corner $corners {
    foreach block $blocks {
      read_liberty -corner $corner $views/${block}_$corner.lib
    }
  }

  # ===========================================================================
  # Netlists and parasitics
  # ===========================================================================

  # OpenROAD's hierarchical link of both netlists left 1,587 partition
  # drivers without parasitics on top run 13, so the flat design is left to
  # the flat timing check, which reads it in sta.
  read_verilog $views/$level.v
  link_design $level
  read_spef $views/$level.spef
  foreach problem [link_problems {}] {
    fail "$name: $problem"
  }

  # ===========================================================================
  # Block views against the netlist
  # ===========================================================================

  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    fail "$name: the LEF holds no block $level"
  } else {
    set supplies {}
    set pins {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
      } else {
        lappend pins [$term getName]
      }
    }
    compare_names "$name: LEF pins against the netlist" $ports [lsort $pins]
    foreach corner $corners {
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {$cell eq ""} {
        fail "$name: no cell $level in library ${level}_$corner"
        continue
      }
      set lib_pins [lmap pin [get_lib_pins -of_objects $cell] {get_full_name $pin}]
      compare_names "$name: $corner Liberty pins against the netlist" $ports [bit_names $lib_pins $supplies]
    }
    set um [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    puts [format "handoff_views: %s: LEF block %.3f x %.3f um, %d signal pins, Liberty at %s" $name \
      [expr {[$master getWidth] / $um}] [expr {[$master getHeight] / $um}] [llength $pins] $corners]
  }

  # ===========================================================================
  # Constraints
  # ===========================================================================

  read_sdc $views/$level.$mode.sdc

  foreach corner $corners {
    set line [format "handoff_views: %-11s %-5s %-7s" $level $mode $corner]
    foreach {side delay} {setup max hold min} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$path eq "" || ![finite [get_property $path slack]]} {
        fail "$name: no $side path is timed at $corner"
        continue
      }
      append line [format "  %s WNS %8.1f ps" $side [get_property $path slack]]
    }
    puts $line
  }

  puts "handoff_views: session $level/$mode [expr {$failures ? "FAIL" : "PASS"}]"
  exit 0
}

# =============================================================================
# Files
# =============================================================================

set expected {}
foreach level {rme_top rme_cluster} {
  lappend expected $level.lef $level.v $level.spef
  foreach corner $corners {
    lappend expected ${level}_$corner.lib
  }
}
lappend expected rme_top.gds
foreach level {rme_top rme_cluster} {
  foreach mode $modes {
    lappend expected $level.$mode.sdc
  }
}
set absent {}
foreach file $expected {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    fail "missing $views/$file"
    lappend absent $file
  }
}

# =============================================================================
# Layout
# =============================================================================

proc digest {path} {
  return [lindex [exec sha256sum $path] 0]
}

# The copy must be the file that the top's sign-off configuration names,
# and where a sign-off report of the top stands, the file it judged.
if {"rme_top.gds" ni $absent} {
  set signed [exec python3 flow/signoff_config.py signoff/rme_top.toml gds]
  if {![file exists $signed]} {
    fail "missing $signed, which signoff/rme_top.toml names"
  } elseif {[digest $views/rme_top.gds] ne [digest $signed]} {
    fail "$views/rme_top.gds differs from $signed, which signoff/rme_top.toml names"
  } else {
    set copy [digest $views/rme_top.gds]
    set report build/signoff/rme_top/report.json
    set judged ""
    if {[file exists $report]} {
      set file [open $report]
      regexp "\"[string map {. \\.} $signed]\": \"(\[0-9a-f\]+)\"" [read $file] -> judged
      close $file
    }
    if {$judged eq $copy} {
      puts "handoff_views: rme_top.gds is $signed, sha256 $copy, as in $report"
    } else {
      puts "handoff_views: rme_top.gds is $signed, sha256 $copy (note: $report [expr {$judged eq "" ? "is absent or lacks it" : "judged $judged"}])"
    }
  }
}

# =============================================================================
# Liberty corners
# =============================================================================

# Each view must carry its corner's conditions, as the kit's flip-flops give
# them, and its clock-to-output delays must fall from slow to fast.
proc liberty_summary {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set summary {}
  regexp {library\s*\(\s*"?([^")\s]+)} $text -> library
  dict set summary library [expr {[info exists library] ? $library : ""}]
  foreach key {nom_process nom_temperature nom_voltage} {
    dict set summary $key [expr {[regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value] ? $value : ""}]
  }
  set total 0.0
  set count 0
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{} $line -> group]} {
      continue
    }
    if {$group in {cell_rise cell_fall} && [regexp {values\s*\(\s*"([^"]*)"} $line -> numbers]} {
      foreach number [split $numbers ,] {
        set total [expr {$total + [string trim $number]}]
        incr count
      }
    }
  }
  dict set summary delay [expr {$count ? $total / $count : 0.0}]
  return $summary
}

foreach level {rme_top rme_cluster} {
  set previous_delay ""
  foreach corner $corners {
    set file ${level}_$corner.lib
    if {$file in $absent} {
      set previous_delay ""
      continue
    }
    set view [liberty_summary $views/$file]
    set kit  [liberty_summary $nldm/asap7sc7p5t_SEQ_LVT_$process($corner)_nldm_220123.lib]
    if {[dict get $view library] ne "${level}_$corner"} {
      fail "$file: library [dict get $view library], not ${level}_$corner"
    }
    foreach key {nom_process nom_temperature nom_voltage} {
      set value [dict get $view $key]
      if {$value eq "" || abs($value - [dict get $kit $key]) > 1e-6} {
        fail "$file: $key '$value', the kit's $process($corner) cells have [dict get $kit $key]"
      }
    }
    set delay [dict get $view delay]
    if {$delay <= 0} {
      fail "$file: no clock-to-output delay found"
    } elseif {$previous_delay ne "" && $delay >= $previous_delay} {
      fail [format "%s: mean clock-to-output %.1f ps, not below the slower corner's %.1f ps" $file $delay $previous_delay]
    }
    puts [format "handoff_views: %s: %s at %s V, %s C, mean clock-to-output %.1f ps" $file \
      [dict get $view library] [dict get $view nom_voltage] [dict get $view nom_temperature] $delay]
    set previous_delay $delay
  }
}

# =============================================================================
# One session per level and mode
# =============================================================================

# Any warning or error of a session fails it, since a view that the tools
# read only in part is not usable.
set session_timeout 3600
set log_folder build/checks/handoff_views
if {[info exists ::env(CHECK_HANDOFF_DIR)]} {
  set log_folder $log_folder/[file tail $views]
}
file mkdir $log_folder
foreach level {rme_top rme_cluster} {
  foreach mode $modes {
    set needed [list $level.$mode.sdc $level.v $level.spef rme_cluster.lef $level.lef]
    foreach corner $corners {
      lappend needed rme_cluster_$corner.lib ${level}_$corner.lib
    }
    if {[llength [names_outside $needed $absent]] < [llength $needed]} {
      fail "session $level/$mode not run, views missing"
      continue
    }
    set log $log_folder/${level}_$mode.log
    set ::env(SESSION) $level/$mode
    set ::env(CHECK_HANDOFF_DIR) $views
    set status [catch {exec timeout $session_timeout openroad -no_init -no_splash -threads $session_threads \
                         -exit scripts/checks/handoff_views.tcl >& $log}]
    set verdict ""
    set warnings 0
    set file [open $log]
    while {[gets $file line] >= 0} {
      if {[regexp {^handoff_views: session \S+ (PASS|FAIL)$} $line -> verdict]} {
        continue
      }
      if {[string match "handoff_views: *" $line]} {
        puts $line
      } elseif {[regexp {^\[(WARNING|ERROR|CRITICAL)|^(Error|Warning)\M} $line]} {
        fail "$level $mode: $line"
        incr warnings
      }
    }
    close $file
    if {$status || $verdict eq ""} {
      fail "session $level/$mode crashed or timed out, see $log"
    } elseif {$verdict ne "PASS" || $warnings > 0} {
      fail "session $level/$mode, see $log"
    } else {
      puts "handoff_views: session $level/$mode PASS"
    }
  }
}

if {$failures > 0} {
  puts "handoff_views: FAIL $failures problems in $views"
  exit 1
}
puts "handoff_views: PASS every view in $views is present and read without a warning"
exit 0
