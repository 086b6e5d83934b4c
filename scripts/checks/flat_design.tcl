# -----------------------------------------------------------------------------
# flat_design.tcl : netlists, parasitics and sessions of the flat design
# -----------------------------------------------------------------------------

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set nldm      $flow_home/platforms/asap7/lib/NLDM
set copies    {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3}
set macros    {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_128x64}
array set process {slow SS typical TT fast FF}

set session_threads 4
set session_timeout 3600

# =============================================================================
# Netlist and parasitics of each level
# =============================================================================

# The routed netlist and extracted parasitics of each level by default. With
# CHECK_STAGE set, the netlist is written from that stage's database and the
# parasitics are estimated from placement; CHECK_CLUSTER_DB and CHECK_TOP_DB
# then replace one level's database. Development and the self-tests use this.
# A level whose files are missing is left out of the result.
# The partition's final views are those after its clock trim.
array set final_folder {rme_cluster build/rme_cluster/trim rme_top build/rme_top}

proc level_views {check} {
  global flow_home session_threads final_folder
  set levels {rme_cluster CHECK_CLUSTER_DB rme_top CHECK_TOP_DB}
  set views {}

  if {![info exists ::env(CHECK_STAGE)]} {
    foreach {level variable} $levels {
      if {[info exists ::env($variable)]} {
        puts "$check: FAIL $variable is set without CHECK_STAGE"
        continue
      }
      set netlist $final_folder($level)/6_final.v
      set spef    $final_folder($level)/6_final.spef
      set missing 0
      foreach path [list $netlist $spef] {
        if {![file exists $path]} {
          puts "$check: FAIL missing $path"
          incr missing
        }
      }
      if {!$missing} {
        dict set views $level [list $netlist $spef]
      }
    }
    return $views
  }

  foreach {level variable} $levels {
    set db build/$level/$::env(CHECK_STAGE).odb
    if {[info exists ::env($variable)]} {
      set db $::env($variable)
    }
    if {![file exists $db]} {
      puts "$check: FAIL missing $db"
      continue
    }
    set folder build/checks/views/[string map {/ _ . _} [file rootname $db]]
    file mkdir $folder
    set ::env(VIEW_DB)      $db
    set ::env(VIEW_LEVEL)   $level
    set ::env(VIEW_FOLDER)  $folder
    set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
    if {[catch {exec timeout 1200 openroad -no_init -no_splash -threads $session_threads -exit \
                  scripts/checks/stage_views.tcl >& $folder/$level.log}]} {
      puts "$check: FAIL no netlist or estimated parasitics from $db, see $folder/$level.log"
      continue
    }
    puts "$check: $level from $db, parasitics estimated from placement"
    dict set views $level [list $folder/$level.v $folder/$level.spef]
  }
  return $views
}

# =============================================================================
# Child sessions
# =============================================================================

# Each mode and corner is timed in an sta session of its own, as sign-off
# does. The child's lines that start with the check's name are passed on.
# It closes with "NAME: session SESSION PASS" or FAIL and exits 0; any other
# end is a crash or a time-out.
proc run_session {check name views log} {
  global session_threads session_timeout
  set ::env(SESSION)       $name
  set ::env(SESSION_VIEWS) $views
  set status [catch {exec timeout $session_timeout sta -no_init -no_splash -threads $session_threads \
                       -exit scripts/checks/$check.tcl >& $log}]
  set verdict ""
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[string match "$check: *" $line]} {
      puts $line
    }
    regexp "^$check: session \\S+ (PASS|FAIL)\$" $line -> verdict
  }
  close $file
  if {$status || $verdict eq ""} {
    puts "$check: FAIL session $name crashed or timed out, see $log"
    return 0
  }
  return [expr {$verdict eq "PASS"}]
}

# =============================================================================
# Libraries and links in a session
# =============================================================================

proc read_libraries {corner {block_view ""}} {
  global nldm macros process
  suppress_msg 1212
  set p $process($corner)
  foreach vt {LVT SLVT} {
    foreach view [list \
        asap7sc7p5t_AO_${vt}_${p}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${p}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${p}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${p}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${p}_nldm_220123.lib] {
      read_liberty $nldm/$view
    }
  }

  # The fakeram macros have one typical view, used at every corner.
  foreach macro $macros {
    read_liberty $nldm/$macro.lib
  }
  if {$block_view ne ""} {
    read_liberty $block_view
  }
}

# The top linked with the partition netlist in every copy, and each copy
# given the partition's parasitics under its instance path
proc read_flat {views} {
  global copies
  lassign [dict get $views rme_cluster] cluster_netlist cluster_spef
  lassign [dict get $views rme_top] top_netlist top_spef
  read_verilog $cluster_netlist
  read_verilog $top_netlist
  link_design rme_top
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $cluster_spef
  }
}

# Problems of the linked design that would leave part of it untimed, each as
# one line of text
proc link_problems {copies} {
  set problems {}
  foreach copy $copies {
    set cell [get_cells -quiet $copy]
    if {$cell eq "" || [get_property $cell ref_name] ne "rme_cluster" || ![get_property $cell is_hierarchical]} {
      lappend problems "$copy is not a linked copy of the rme_cluster netlist"
    }
  }

  # Taps, fill and decap have no Liberty view and no signal pin, and are
  # passed over.
  set black_boxes 0
  set example ""
  foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical] && [get_lib_cells -quiet -of_objects $inst] in {"" NULL}
        && [get_pins -quiet -of_objects $inst] ne ""} {
      incr black_boxes
      set example "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  if {$black_boxes > 0} {
    lappend problems "$black_boxes instances have no Liberty cell, for example $example"
  }

  # A driver without loads (an unread input such as the partition's
  # test_mode) has nothing to annotate and is passed over.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set drivers {}
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      set section [lindex $section 0]
      set found($section) $count
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq "unannotated" && [loads_of $driver] == 0} {
        continue
      }
      lappend drivers $driver
    } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
      lappend problems "parasitic annotation line not understood: $line"
    }
  }
  if {![info exists found(unannotated)] || ![info exists found(partially)]} {
    lappend problems "parasitic annotation report not understood"
  } elseif {[llength $drivers] > 0} {
    lappend problems [format "%d drivers lack parasitics for some or all of their loads, for example %s" \
      [llength $drivers] [join [lrange $drivers 0 3] ", "]]
  }
  return $problems
}

# A port's net carries the port's name
proc loads_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}

# =============================================================================
# Clock arrivals in a session
# =============================================================================

# Every register of the design takes the rising edge, so an unreachable rise
# at a register clock pin means a sink that the clock does not time.
proc finite {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}]
}

# Latest and earliest rise at the pins, and the pins where they occur
proc arrival_range {pins} {
  set latest  -1e30
  set earliest 1e30
  set latest_pin   ""
  set earliest_pin ""
  set unclocked 0
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
      incr unclocked
      continue
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  return [dict create latest $latest latest_pin $latest_pin \
            earliest $earliest earliest_pin $earliest_pin unclocked $unclocked count [llength $pins]]
}
