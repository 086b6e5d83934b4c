# -----------------------------------------------------------------------------
# clock_trim.tcl : clock sink spread trimmed with SLVT twins
# -----------------------------------------------------------------------------

# Run on a routed database in steps. TRIM_STEP=extract writes the SPEF
# unless TRIM_SPEF names one. TRIM_STEP=measure (one corner of
# TRIM_JUDGE_CORNERS a session) and TRIM_STEP=select (slow) find each clock
# cell's gain as its SLVT twin; select then picks the cells that bring the
# latest sinks in at every judged corner. TRIM_STEP=apply (slow and fast)
# swaps them, takes back those that cost hold or setup, mends the last setup
# and hold misses and writes TRIM_OUTPUT. A twin has the LVT cell's
# footprint and pins, so no wire changes.

set build $::env(BUILD_DIR)
set step  $::env(TRIM_STEP)
set_thread_count $::env(FLOW_THREADS)

read_db $::env(TRIM_SOURCE)
source $::env(PROJECT_DIR)/flow/libraries.tcl
cell_choice
set db    [ord::get_db]
set block [ord::get_db_block]
if {[info exists ::env(TOP_CLOCK)]} {
  source $::env(PROJECT_DIR)/flow/top_clock.tcl
}

# =============================================================================
# Parasitics and constraints
# =============================================================================

# A database written after extraction loses the router's patches, so
# TRIM_STEP=extract, where TRIM_SPEF is not given, writes nothing but the
# SPEF. The other steps read the wires back from it: timing right after the
# extraction leaves them out.
set spef $build/clock_trim.spef
if {[info exists ::env(TRIM_SPEF)]} {
  set spef $::env(TRIM_SPEF)
}
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  exit 0
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $spef
}

proc trim_report {tag} {
  puts [format "clock_trim: %s: setup %.2f ps, hold %.2f ps, %d slew misses" $tag \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}

# =============================================================================
# Clock network
# =============================================================================

# The network is walked from the clk port through buffers and clock gates.
# Every other load is a sink: a flip-flop, an SRAM or a partition.
proc is_clock_cell {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match ICG* $name]}]
}

set parent [dict create]
set kids   [dict create]
set cells  {}
set sinks  {}
set nets [list [list [[$block findBTerm clk] getNet] ""]]
set seen [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net driver
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[is_clock_cell $master]} {
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend cells $name
      dict set parent $name $driver
      dict lappend kids $driver $name
      dict set input $name "$name/[[$iterm getMTerm] getName]"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $name]
        }
      }
    } else {
      lappend sinks $name
      dict set parent $name $driver
      dict set input $name "$name/[[$iterm getMTerm] getName]"
    }
  }
}
puts "clock_trim: [llength $cells] clock cells, [llength $sinks] sinks"

# Clock cells of a sink's or cell's path, from the cell above it to the root
proc path_cells {name} {
  global parent
  set path {}
  set node [dict get $parent $name]
  while {$node ne ""} {
    lappend path $node
    set node [dict get $parent $node]
  }
  return $path
}

proc twin_of {name} {
  global db
  set master [[[ord::get_db_block] findInst $name] getMaster]
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    return ""
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach term [$master getMTerms] {
    set twin_term [$twin findMTerm [$term getName]]
    if {$twin_term eq "NULL"} {
      return ""
    }
    foreach {pins boxes} [list [$term getMPins] from [$twin_term getMPins] to] {
      set $boxes {}
      foreach pin $pins {
        foreach box [$pin getGeometry] {
          lappend $boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[lsort $from] ne [lsort $to]} {
      return ""
    }
  }
  return $twin_name
}

# Names here are the database's, with their brackets escaped
proc swap_to {name master} {
  replace_cell [get_cells $name] $master
}

proc pin_arrival {name kind} {
  return [get_property [get_pins $name] arrival_${kind}_rise]
}

# A partition's sinks lie behind its pin by the latency of its timing view
# at the corner, which takes the derates here that the top's own paths have.
proc sink_offsets {corner} {
  global sinks block
  set offset [dict create]
  if {[info exists ::env(TOP_CLOCK)]} {
    lassign [partition_latency $corner] internal_min internal_max
    foreach name $sinks {
      set master [[$block findInst $name] getMaster]
      if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
        dict set offset $name [list [expr {0.95 * $internal_min}] [expr {1.05 * $internal_max}]]
      }
    }
  }
  return $offset
}

# The corners whose sink spread the trim judges, slow first. The globals
# that the passes read (sink_late, sink_early, gain, floor) hold one corner
# at a time.
set judged [list slow]
if {[info exists ::env(TRIM_JUDGE_CORNERS)]} {
  lappend judged {*}$::env(TRIM_JUDGE_CORNERS)
}
proc use_corner {corner} {
  global sink_late sink_early gain floor late_at early_at gain_at floor_at
  set sink_late  [dict get $late_at $corner]
  set sink_early [dict get $early_at $corner]
  set gain       [dict get $gain_at $corner]
  set floor      [dict get $floor_at $corner]
}
proc gain_of {corner name} {
  global gain_at
  set gains [dict get $gain_at $corner]
  return [expr {[dict exists $gains $name] ? [dict get $gains $name] : 0.0}]
}

# Cells from the root down
set order {}
set queue [dict get $kids ""]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  lappend order $name
  if {[dict exists $kids $name]} {
    lappend queue {*}[dict get $kids $name]
  }
}

# Each cell's limits over the sinks below it: the most that one of them
# lies beyond the window, and the least room that one has above the
# earliest sink
proc subtree_limits {width} {
  global order parent sinks sink_late sink_early floor
  set need  [dict create]
  set spare [dict create]
  foreach name $sinks {
    set cell [dict get $parent $name]
    set late_by [expr {[dict get $sink_late $name] - $floor - $width}]
    set room    [expr {[dict get $sink_early $name] - $floor}]
    if {![dict exists $need $cell] || $late_by > [dict get $need $cell]} {
      dict set need $cell $late_by
    }
    if {![dict exists $spare $cell] || $room < [dict get $spare $cell]} {
      dict set spare $cell $room
    }
  }
  foreach name [lreverse $order] {
    set up [dict get $parent $name]
    if {$up eq "" || ![dict exists $need $name]} {
      continue
    }
    if {![dict exists $need $up] || [dict get $need $name] > [dict get $need $up]} {
      dict set need $up [dict get $need $name]
    }
    if {![dict exists $spare $up] || [dict get $spare $name] < [dict get $spare $up]} {
      dict set spare $up [dict get $spare $name]
    }
  }
  return [list $need $spare]
}

# For a window of width W above the earliest sink, a cell is taken when a
# sink below it is still later than the window at one judged corner and no
# sink below it would fall below the earliest at any, counting the cells
# above it already taken. Cells in the kept set stay taken, and barred ones
# are never taken. The spread returned is the widest of the corners'.
proc trim_pass {width kept barred} {
  global order parent sinks judged sink_late sink_early
  foreach corner $judged {
    use_corner $corner
    lassign [subtree_limits $width] need($corner) spare($corner)
    set above($corner) [dict create "" 0.0]
  }
  set taken [dict create]
  foreach name $order {
    set up [dict get $parent $name]
    set take [dict exists $kept $name]
    if {!$take && ![dict exists $barred $name]} {
      set late 0
      set fits 1
      foreach corner $judged {
        set sum [dict get $above($corner) $up]
        set value [gain_of $corner $name]
        if {![dict exists $need($corner) $name] || $value <= 0.0
              || $sum + $value > [dict get $spare($corner) $name]} {
          set fits 0
          break
        }
        if {[dict get $need($corner) $name] > $sum} {
          set late 1
        }
      }
      set take [expr {$late && $fits}]
    }
    if {$take} {
      dict set taken $name 1
    }
    foreach corner $judged {
      set sum [dict get $above($corner) $up]
      if {$take} {
        set sum [expr {$sum + [gain_of $corner $name]}]
      }
      dict set above($corner) $name $sum
    }
  }
  set spread 0.0
  foreach corner $judged {
    use_corner $corner
    set low 1e9
    set high -1e9
    foreach name $sinks {
      set sum [dict get $above($corner) [dict get $parent $name]]
      set low  [expr {min($low, [dict get $sink_early $name] - $sum)}]
      set high [expr {max($high, [dict get $sink_late $name] - $sum)}]
    }
    set spread [expr {max($spread, $high - $low)}]
  }
  use_corner [lindex $judged 0]
  return [list $spread $taken]
}

# =============================================================================
# Measure and select
# =============================================================================

# Late arrivals at every input with the cells as they are and with every
# clock cell swapped; a cell's gain is the arrival it takes off its own
# loads beyond what its input already gained. Each sink's late and early
# arrival lie behind any partition offset. The session has the one corner.
proc measure_corner {corner} {
  global cells sinks input parent kids block twins late_at early_at gain_at floor_at
  set twins [dict create]
  foreach name $cells {
    set twin [twin_of $name]
    if {$twin ne ""} {
      dict set twins $name $twin
    }
  }
  foreach name [concat $cells $sinks] {
    dict set late  $name [pin_arrival [dict get $input $name] max]
    dict set early $name [pin_arrival [dict get $input $name] min]
  }
  set masters [dict create]
  dict for {name twin} $twins {
    dict set masters $name [[[$block findInst $name] getMaster] getName]
    swap_to $name $twin
  }
  foreach name [concat $cells $sinks] {
    dict set gain_in $name [expr {[dict get $late $name] - [pin_arrival [dict get $input $name] max]}]
  }
  dict for {name twin} $twins {
    swap_to $name [dict get $masters $name]
  }
  foreach name $sinks {
    dict lappend loads [dict get $parent $name] $name
  }
  dict for {name children} $kids {
    foreach child $children {
      dict lappend loads $name $child
    }
  }
  set gain [dict create]
  dict for {name twin} $twins {
    set sum 0.0
    set count 0
    foreach load [dict get $loads $name] {
      set sum [expr {$sum + [dict get $gain_in $load]}]
      incr count
    }
    if {$count > 0} {
      dict set gain $name [expr {max(0.0, $sum / $count - [dict get $gain_in $name])}]
    }
  }
  set offset [sink_offsets $corner]
  set floor 1e9
  foreach name $sinks {
    lassign [expr {[dict exists $offset $name] ? [dict get $offset $name] : {0.0 0.0}}] early_offset late_offset
    dict set sink_late  $name [expr {[dict get $late $name] + $late_offset}]
    dict set sink_early $name [expr {[dict get $early $name] + $early_offset}]
    set floor [expr {min($floor, [dict get $sink_early $name])}]
  }
  dict set late_at  $corner $sink_late
  dict set early_at $corner $sink_early
  dict set gain_at  $corner $gain
  dict set floor_at $corner $floor
}

proc write_corner {file corner} {
  global sinks late_at early_at gain_at floor_at
  puts $file [format "floor %s %.3f" $corner [dict get $floor_at $corner]]
  foreach name $sinks {
    puts $file [format "sink %s %s %.3f %.3f" $corner $name \
      [dict get [dict get $late_at $corner] $name] [dict get [dict get $early_at $corner] $name]]
  }
  dict for {name value} [dict get $gain_at $corner] {
    puts $file [format "gain %s %s %.3f" $corner $name $value]
  }
}

proc read_corners {path} {
  global late_at early_at gain_at floor_at
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^floor (\S+) (\S+)} $line -> corner value]} {
      dict set floor_at $corner $value
    } elseif {[regexp {^sink (\S+) (\S+) (\S+) (\S+)} $line -> corner name late_value early_value]} {
      dict set late_at $corner $name $late_value
      dict set early_at $corner $name $early_value
    } elseif {[regexp {^gain (\S+) (\S+) (\S+)} $line -> corner name value]} {
      dict set gain_at $corner $name $value
    }
  }
  close $file
}

set late_at  [dict create]
set early_at [dict create]
set gain_at  [dict create]
set floor_at [dict create]

if {$step eq "measure"} {
  set corner $::env(FLOW_CORNERS)
  measure_corner $corner
  set file [open $build/clock_trim_$corner.data w]
  write_corner $file $corner
  close $file
  exit 0
}

if {$step eq "select"} {
  trim_report "source"
  measure_corner slow
  foreach corner [lrange $judged 1 end] {
    read_corners $build/clock_trim_$corner.data
  }
  foreach corner $judged {
    use_corner $corner
    set ceiling -1e9
    foreach name $sinks {
      set ceiling [expr {max($ceiling, [dict get $sink_late $name])}]
    }
    dict set ceiling_at $corner $ceiling
    puts [format "clock_trim: %s: sinks at %.1f to %.1f ps, derated (%.1f ps)" $corner $floor $ceiling [expr {$ceiling - $floor}]]
  }
  use_corner slow
  set ceiling [dict get $ceiling_at slow]

  # Narrower windows take more cells; the widest window that reaches the
  # narrowest spread is kept.
  set best {}
  for {set width 5.0} {$width <= $ceiling - $floor} {set width [expr {$width + 2.5}]} {
    lassign [trim_pass $width {} {}] spread taken
    puts [format "clock_trim: window %.1f ps: spread %.1f ps with %d cells" $width $spread [dict size $taken]]
    if {$best eq "" || $spread < [lindex $best 0] - 0.5} {
      set best [list $spread $width $taken]
    } elseif {$spread <= [lindex $best 0] + 0.5 && [dict size $taken] < [dict size [lindex $best 2]]} {
      set best [list [lindex $best 0] $width $taken]
    }
  }
  lassign $best spread width taken
  puts [format "clock_trim: window %.1f ps kept, spread %.1f ps expected with %d cells" $width $spread [dict size $taken]]

  # The apply step reads the corners, twins and window back from this file.
  set file [open $build/clock_trim.data w]
  puts $file "window $width"
  foreach corner $judged {
    write_corner $file $corner
  }
  dict for {name twin} $twins {
    puts $file [format "twin %s %s %d" $name $twin [dict exists $taken $name]]
  }
  close $file
  exit 0
}

# =============================================================================
# Apply
# =============================================================================

trim_report "source"
set hold_before  [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]

set twins  [dict create]
set chosen [dict create]
read_corners $build/clock_trim.data
set file [open $build/clock_trim.data]
while {[gets $file line] >= 0} {
  if {[regexp {^window (\S+)} $line -> width]} {
    continue
  }
  if {[regexp {^twin (\S+) (\S+) (\S+)} $line -> name twin taken]} {
    dict set twins $name $twin
    if {$taken} {
      dict set chosen $name 1
    }
  }
}
close $file
use_corner slow

set swapped [dict create]
proc swap_in {names} {
  global swapped twins block
  foreach name $names {
    if {![dict exists $swapped $name]} {
      dict set swapped $name [[[$block findInst $name] getMaster] getName]
      swap_to $name [dict get $twins $name]
    }
  }
}
swap_in [dict keys $chosen]
trim_report "[dict size $swapped] cells swapped"

# The sink that a path starts or ends at, by its instance
proc path_sink {pin} {
  global parent
  if {[get_property $pin is_port]} {
    return ""
  }
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  foreach key [list $name [string map {[ \\[ ] \\]} $name]] {
    if {[dict exists $parent $key]} {
      return $key
    }
  }
  return ""
}

# Swaps that cost hold or setup are taken back, from the leaf up: a hold
# miss on the launching side of the point that the two clock paths share,
# a setup miss on the capturing side. Hold may fall to TRIM_HOLD_MARGIN or
# stay where it was, and setup likewise to TRIM_SETUP_MARGIN. A cell taken
# back is barred, and the window is filled again below it, three times.
set hold_floor  [expr {min($hold_before, $::env(TRIM_HOLD_MARGIN))}]
set setup_floor [expr {min($setup_before, $::env(TRIM_SETUP_MARGIN))}]
set barred [dict create]
for {set fill 0} {$fill < 4} {incr fill} {
  set undone 0
  for {set round 0} {$round < 400} {incr round} {
    set hold  [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    if {$hold >= $hold_floor && $setup >= $setup_floor} {
      break
    }
    set kind [expr {$hold < $hold_floor ? "min" : "max"}]
    set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
    set start [path_sink [get_property $path startpoint]]
    set end   [path_sink [get_property $path endpoint]]
    set start_path [expr {$start eq "" ? {} : [path_cells $start]}]
    set end_path   [expr {$end eq "" ? {} : [path_cells $end]}]
    lassign [expr {$kind eq "min" ? [list $start_path $end_path] : [list $end_path $start_path]}] own other
    set back ""
    foreach name $own {
      if {[dict exists $swapped $name] && [lsearch -exact $other $name] < 0} {
        set back $name
        break
      }
    }
    if {$back eq ""} {
      puts "clock_trim: no swap to take back for the worst [expr {$kind eq "min" ? "hold" : "setup"}] path, $start to $end"
      break
    }
    swap_to $back [dict get $swapped $back]
    dict unset swapped $back
    dict set barred $back 1
    incr undone
  }
  trim_report "fill $fill: $undone swaps taken back, [dict size $swapped] kept"
  if {$undone == 0 || $fill == 3} {
    break
  }
  lassign [trim_pass $width $swapped $barred] spread taken
  swap_in [dict keys $taken]
  puts [format "clock_trim: window filled again below %d barred cells, spread %.1f ps expected" [dict size $barred] $spread]
}

# A further swap of a cell fits when, with the kept swaps above it, no sink
# below it comes earlier than the earliest at any judged corner.
foreach corner $judged {
  use_corner $corner
  lassign [subtree_limits $width] need spare
  dict set spare_at $corner $spare
}
use_corner slow
proc fits_below {name} {
  global swapped judged spare_at
  foreach corner $judged {
    set spare [dict get $spare_at $corner]
    if {![dict exists $spare $name]} {
      return 0
    }
    set sum [gain_of $corner $name]
    foreach cell [concat [list $name] [path_cells $name]] {
      if {[dict exists $swapped $cell]} {
        set sum [expr {$sum + [gain_of $corner $cell]}]
      }
    }
    if {$sum > [dict get $spare $name]} {
      return 0
    }
  }
  return 1
}

# =============================================================================
# Last setup misses
# =============================================================================

# A pin by its full name: brackets in the instance's name are escaped, a
# bus terminal's are not
proc endpoint_slack {pin_name delay} {
  set split [string last / $pin_name]
  set inst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]
  set pin [get_pins $inst/[string range $pin_name [expr {$split + 1}] end]]
  set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Endpoints under the setup margin take SLVT twins of the cells on their
# worst path, the worst endpoint first. A path's swaps are taken back when
# its endpoint does not gain, or when hold falls below its margin and below
# where it was. repair_timing's own Vt swap stopped with a segmentation
# fault on the routed top of the next-top run (in the global router's
# database callback), so the swaps are made here.
set setup_margin $::env(TRIM_SETUP_MARGIN)
set data_swaps 0
set tried [dict create]
for {set round 0} {$round < 400 && [sta::worst_slack -max] < $setup_margin} {incr round} {
  set hold_floor_now [expr {min([sta::worst_slack -min], $::env(TRIM_HOLD_MARGIN))}]
  set chosen ""
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $setup_margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $tried $endpoint]} {
      set chosen $path
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  dict set tried $endpoint 1
  set before [get_property $chosen slack]
  set changed {}
  foreach point [get_property $chosen points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $parent $name]} {
      continue
    }
    set twin [twin_of $name]
    if {$twin eq ""} {
      continue
    }
    lappend changed $name [[$inst getMaster] getName]
    swap_to $name $twin
  }
  if {[llength $changed] == 0} {
    continue
  }
  if {[endpoint_slack $endpoint max] <= $before || [sta::worst_slack -min] < $hold_floor_now} {
    foreach {name master} $changed {
      swap_to $name $master
    }
  } else {
    incr data_swaps [expr {[llength $changed] / 2}]
  }
}
trim_report "$data_swaps data cells swapped for setup at [dict size $tried] endpoints"

# =============================================================================
# Last hold misses
# =============================================================================

# Hold endpoints under the margin: the capturing flop's clock is moved
# earlier by swapping its clock cells below the point shared with the
# launching flop's clock, from the leaf up, while the endpoint gains, the
# worst hold does not fall, setup stays above its margin or where it was,
# and no sink below the cell comes earlier than the earliest one.
set touch_margin 5.0
set touch_setup  15.0
set candidates {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $touch_margin] {
  lappend candidates [list [get_full_name [get_property $path endpoint]] \
    [path_sink [get_property $path startpoint]] [path_sink [get_property $path endpoint]]]
}
puts "clock_trim: [llength $candidates] hold endpoints under $touch_margin ps"

set touched 0
foreach candidate $candidates {
  lassign $candidate endpoint start end
  if {$start eq "" || $end eq ""} {
    continue
  }
  set shared [path_cells $start]
  foreach name [path_cells $end] {
    if {[endpoint_slack $endpoint min] >= $touch_margin || [lsearch -exact $shared $name] >= 0} {
      break
    }
    if {[dict exists $swapped $name] || ![dict exists $gain $name] || ![fits_below $name]} {
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    set before       [endpoint_slack $endpoint min]
    set design_hold  [sta::worst_slack -min]
    set design_setup [sta::worst_slack -max]
    swap_to $name [dict get $twins $name]
    set after [endpoint_slack $endpoint min]
    if {$after > $before && [sta::worst_slack -min] >= $design_hold - 0.001 \
          && [sta::worst_slack -max] >= min($design_setup, $touch_setup)} {
      dict set swapped $name $master
      puts [format "clock_trim: %s to %s: hold at %s %.2f -> %.2f ps" $name [dict get $twins $name] $endpoint $before $after]
      incr touched
    } else {
      swap_to $name $master
    }
  }
}
trim_report "$touched clock cells swapped for hold, [dict size $swapped] in all"

# =============================================================================
# Result
# =============================================================================

report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -format end -group_path_count 5
write_db $::env(TRIM_OUTPUT)
