# -----------------------------------------------------------------------------
# ir_combined.tcl : partition and top static IR drop added
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/ir_combined.tcl
# CHECK_IR_DIR replaces build/signoff as the folder of both levels' IR
# runs, and CHECK_TOP_DB the top's routed database.

set supply_v    0.7
set limit_pct   3.0
set list_pct    2.5
set power_scale 1.25
set tile_um     20.0
set rails       {VDD VSS}
set header      "Instance,Terminal,Layer,X location,Y location,Voltage"

set failures 0
proc fail {message} {
  global failures
  puts "ir_combined: FAIL $message"
  incr failures
}

set ir_dir build/signoff
if {[info exists ::env(CHECK_IR_DIR)]} {
  set ir_dir $::env(CHECK_IR_DIR)
}
set top_db build/rme_top/6_final.odb
if {[info exists ::env(CHECK_TOP_DB)]} {
  set top_db $::env(CHECK_TOP_DB)
}

set inputs [list $top_db]
foreach level {rme_cluster rme_top} {
  foreach rail $rails {
    lappend inputs $ir_dir/$level/ir/$rail.voltage.csv
  }
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "missing $path"
  }
}
if {$failures > 0} {
  puts "ir_combined: FAIL inputs missing"
  exit 1
}

# =============================================================================
# Partition copies in the top
# =============================================================================

set db [odb::dbDatabase_create]
odb::read_db $db $top_db
set block [[$db getChip] getBlock]
set um    [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / $um}]
set die_height [expr {[$die yMax] / $um}]

set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rme_cluster"} {
    continue
  }
  set box [$inst getBBox]
  dict set copies [$inst getName] [list [$inst getOrient] \
    [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
    [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
}
if {[dict size $copies] != 4} {
  fail "$top_db holds [dict size $copies] copies of rme_cluster, expected 4"
}
puts [format "ir_combined: %s, die %.1f x %.1f um, %d partition copies" $top_db $die_width $die_height [dict size $copies]]

# Partition coordinates in die coordinates, by the copy's orientation
proc to_die {placement x y} {
  lassign $placement orient x_min y_min x_max y_max
  switch $orient {
    R0   { return [list [expr {$x_min + $x}] [expr {$y_min + $y}]] }
    MY   { return [list [expr {$x_max - $x}] [expr {$y_min + $y}]] }
    MX   { return [list [expr {$x_min + $x}] [expr {$y_max - $y}]] }
    R180 { return [list [expr {$x_max - $x}] [expr {$y_max - $y}]] }
  }
  return {}
}

# =============================================================================
# Node voltages
# =============================================================================

# Each row is one pin node of the sign-off IR run. The drop is counted from
# the rail's own supply, 0.7 V on VDD and 0 V on VSS.
proc read_drops {path rail} {
  global header supply_v
  set file [open $path]
  gets $file first
  if {[string trim $first] ne $header} {
    close $file
    fail "$path: header '$first' is not '$header'"
    return {}
  }
  set rows {}
  set number 1
  set bad 0
  while {[gets $file line] >= 0} {
    incr number
    set fields [split [string trim $line] ,]
    lassign $fields inst terminal layer x y volts
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
        || ![string is double -strict $volts]} {
      if {[incr bad] == 1} {
        fail "$path line $number not understood: $line"
      }
      continue
    }
    set drop [expr {$rail eq "VSS" ? $volts : $supply_v - $volts}]
    lappend rows [list $inst $x $y $drop]
  }
  close $file
  if {$bad > 1} {
    fail "$path: $bad lines not understood in all"
  }
  if {[llength $rows] == 0} {
    fail "$path holds no node"
  }
  return $rows
}

# A node above the supply, or a grid whose best node is far below it, means
# that the run used another supply than the one counted here.
proc check_supply {path rail rows} {
  global supply_v limit_pct
  set best 1e30
  set worst -1e30
  foreach row $rows {
    set drop [lindex $row 3]
    set best  [expr {min($best, $drop)}]
    set worst [expr {max($worst, $drop)}]
  }
  if {$best < -1e-4 || $best > $supply_v * $limit_pct / 100.0} {
    fail [format "%s: nearest node is %.2f mV from the %.1f V of %s, so the run used another supply" \
      $path [expr {$best * 1e3}] [expr {$rail eq "VSS" ? 0.0 : $supply_v}] $rail]
  }
  return [list $best $worst]
}

proc percent {drop} {
  global supply_v
  return [expr {100.0 * $drop / $supply_v}]
}

# =============================================================================
# Combined drop by region
# =============================================================================

# Static drop is linear in current, so each level's drop at the virus power
# scales by 1.25. A partition node sees its own drop plus the top's drop at
# its copy's supply pins. The worst of those pin nodes is taken for the whole
# copy, which bounds the drop that the partition grid passes on from them.
set columns       [expr {int(ceil($die_width / $tile_um))}]
set rows_of_tiles [expr {int(ceil($die_height / $tile_um))}]

# Worst combined drop of each tile, and the node that gives it
proc note {x y combined label} {
  global worst source tile_um columns rows_of_tiles
  set column [expr {max(0, min(int($x / $tile_um), $columns - 1))}]
  set row    [expr {max(0, min(int($y / $tile_um), $rows_of_tiles - 1))}]
  if {![info exists worst($column,$row)] || $combined > $worst($column,$row)} {
    set worst($column,$row)  $combined
    set source($column,$row) $label
  }
}

foreach rail $rails {
  set cluster_path $ir_dir/rme_cluster/ir/$rail.voltage.csv
  set top_path     $ir_dir/rme_top/ir/$rail.voltage.csv
  set cluster_rows [read_drops $cluster_path $rail]
  set top_rows     [read_drops $top_path $rail]
  if {[llength $cluster_rows] == 0 || [llength $top_rows] == 0} {
    continue
  }
  lassign [check_supply $cluster_path $rail $cluster_rows] cluster_best cluster_worst
  lassign [check_supply $top_path $rail $top_rows] top_best top_worst
  puts [format "ir_combined: %s partition own drop up to %.2f mV (%.2f%%), top up to %.2f mV (%.2f%%), at the virus power" \
    $rail [expr {$cluster_worst * 1e3}] [percent $cluster_worst] [expr {$top_worst * 1e3}] [percent $top_worst]]

  array unset worst
  array unset source

  # The top's own cells and macros
  array unset pin_drops
  foreach row $top_rows {
    lassign $row inst x y drop
    if {[dict exists $copies $inst]} {
      lappend pin_drops($inst) $drop
      continue
    }
    note $x $y [expr {$power_scale * [percent $drop]}] \
      [format "top %s, %.2f%% own" $inst [percent $drop]]
  }

  # Every copy over its own nodes
  dict for {copy placement} $copies {
    if {![info exists pin_drops($copy)]} {
      fail "$rail: the top's IR run has no node on a supply pin of $copy"
      continue
    }
    set pin_worst [tcl::mathfunc::max {*}$pin_drops($copy)]
    set pin_best  [tcl::mathfunc::min {*}$pin_drops($copy)]
    lassign $placement orient x_min y_min x_max y_max
    set width  [expr {$x_max - $x_min}]
    set height [expr {$y_max - $y_min}]
    set outside 0
    set copy_worst 0.0
    foreach row $cluster_rows {
      lassign $row inst x y drop
      if {$x < -0.01 || $y < -0.01 || $x > $width + 0.01 || $y > $height + 0.01} {
        incr outside
        continue
      }
      lassign [to_die $placement $x $y] die_x die_y
      set combined [expr {$power_scale * ([percent $pin_worst] + [percent $drop])}]
      set copy_worst [expr {max($copy_worst, $combined)}]
      note $die_x $die_y $combined \
        [format "%s %s, %.2f%% own, %.2f%% at its pins" $copy $inst [percent $drop] [percent $pin_worst]]
    }
    if {$outside > 0} {
      fail "$rail: $outside partition nodes lie outside the $width x $height um of $copy ($orient)"
    }
    puts [format "ir_combined: %s %s %-4s %d pin nodes at %.2f%% to %.2f%%, combined up to %.2f%%" \
      $rail $copy $orient [llength $pin_drops($copy)] [percent $pin_best] [percent $pin_worst] $copy_worst]
  }

  # Region table, north at the top
  puts [format "ir_combined: %s combined drop (%%) at %.2f times the virus power, worst node of each %.0f um tile" \
    $rail $power_scale $tile_um]
  set axis [format "ir_combined: %s x     |" $rail]
  for {set column 0} {$column < $columns} {incr column} {
    append axis [format " %4d" [expr {int($column * $tile_um)}]]
  }
  puts $axis
  for {set tile_row [expr {$rows_of_tiles - 1}]} {$tile_row >= 0} {incr tile_row -1} {
    set line [format "ir_combined: %s y %3d |" $rail [expr {int($tile_row * $tile_um)}]]
    for {set column 0} {$column < $columns} {incr column} {
      if {[info exists worst($column,$tile_row)]} {
        append line [format " %4.2f" $worst($column,$tile_row)]
      } else {
        append line "    ."
      }
    }
    puts $line
  }

  set listed 0
  set rail_worst 0.0
  foreach key [lsort -dictionary [array names worst]] {
    lassign [split $key ,] column tile_row
    set rail_worst [expr {max($rail_worst, $worst($key))}]
    if {$worst($key) <= $list_pct} {
      continue
    }
    incr listed
    set region [format "x %d-%d y %d-%d" [expr {int($column * $tile_um)}] [expr {int(($column + 1) * $tile_um)}] \
      [expr {int($tile_row * $tile_um)}] [expr {int(($tile_row + 1) * $tile_um)}]]
    if {$worst($key) > $limit_pct} {
      fail [format "%s %s: %.2f%% of %.1f V, limit %.0f%% (%s)" \
        $rail $region $worst($key) $supply_v $limit_pct $source($key)]
    } else {
      puts [format "ir_combined: %s %s %.2f%% (%s)" $rail $region $worst($key) $source($key)]
    }
  }
  puts [format "ir_combined: %s worst %.2f%%, %d regions above %.1f%%" $rail $rail_worst $listed $list_pct]
}

if {$failures > 0} {
  puts "ir_combined: FAIL $failures"
  exit 1
}
puts [format "ir_combined: PASS both rails within %.0f%% of %.1f V at %.2f times the virus power" \
  $limit_pct $supply_v $power_scale]
exit 0
