# -----------------------------------------------------------------------------
# ir_combined.tcl : partition and top static IR drop added
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/ir_combined.tcl
# CHECK_IR_DIR replaces build/signoff as the folder of both levels' IR
# runs, and CHECK_TOP_DB the top's routed database. CHECK_IR_BASE_DIR and
# CHECK_IR_LOCAL_DIR hold the same runs on copies of the layout with the
# base grid and with the first local repair (checks.mk names their commits).

set supply_v    0.7
set limit_pct   3.0
set list_pct    2.5
set power_scale 1.25
set tile_um     20.0
set rails       {VDD VSS}
set levels      {rme_top rme_cluster}
set header      "Instance,Terminal,Layer,X location,Y location,Voltage"

set failures 0
proc fail {message} {
  global failures
  puts "ir_combined: FAIL $message"
  incr failures
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Grids: the signed-off one, the base grid and the first local repair
set ir_dir     [setting CHECK_IR_DIR build/signoff]
set top_db     [setting CHECK_TOP_DB build/rme_top/6_final.odb]
set cluster_db [setting CHECK_CLUSTER_DB build/rme_cluster/trim/6_final.odb]
set out_dir    [setting CHECK_IR_OUT build/checks]
set grid_dirs [dict create \
  after  $ir_dir \
  before [setting CHECK_IR_BASE_DIR build/ir_base/signoff] \
  local  [setting CHECK_IR_LOCAL_DIR build/ir_local/signoff]]
set grid_names [dict create \
  after  "signed-off grid" \
  before [string trim "base grid [setting CHECK_IR_BASE_GRID {}]"] \
  local  [string trim "local repair [setting CHECK_IR_LOCAL_GRID {}]"]]

set inputs [list $top_db $cluster_db]
dict for {grid dir} $grid_dirs {
  foreach level {rme_cluster rme_top} {
    foreach rail $rails {
      lappend inputs $dir/$level/ir/$rail.voltage.csv
    }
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
# Combined drop by tile
# =============================================================================

# Static drop is linear in current, so each level's drop at the virus power
# scales by 1.25. A partition node sees its own drop plus the top's drop at
# its copy's supply pins. The worst of those pin nodes is taken for the whole
# copy, which bounds the drop that the partition grid passes on from them.
set columns       [expr {int(ceil($die_width / $tile_um))}]
set rows_of_tiles [expr {int(ceil($die_height / $tile_um))}]

# Worst combined drop of each tile and level, and the node that gives it
proc note {key x y combined label} {
  global worst source where tile_um columns rows_of_tiles
  set column [expr {max(0, min(int($x / $tile_um), $columns - 1))}]
  set row    [expr {max(0, min(int($y / $tile_um), $rows_of_tiles - 1))}]
  set key "$key,$column,$row"
  if {![info exists worst($key)] || $combined > $worst($key)} {
    set worst($key)  $combined
    set source($key) $label
    set where($key)  [list $x $y]
  }
}

proc tile_region {column row} {
  global tile_um
  return [format "x %d-%d y %d-%d" [expr {int($column * $tile_um)}] [expr {int(($column + 1) * $tile_um)}] \
    [expr {int($row * $tile_um)}] [expr {int(($row + 1) * $tile_um)}]]
}

proc combine {grid dir rail} {
  global copies power_scale
  set cluster_path $dir/rme_cluster/ir/$rail.voltage.csv
  set top_path     $dir/rme_top/ir/$rail.voltage.csv
  set cluster_rows [read_drops $cluster_path $rail]
  set top_rows     [read_drops $top_path $rail]
  if {[llength $cluster_rows] == 0 || [llength $top_rows] == 0} {
    return
  }
  lassign [check_supply $cluster_path $rail $cluster_rows] cluster_best cluster_worst
  lassign [check_supply $top_path $rail $top_rows] top_best top_worst
  puts [format "ir_combined: %s %s partition own drop up to %.2f mV (%.2f%%), top up to %.2f mV (%.2f%%), at the virus power" \
    $grid $rail [expr {$cluster_worst * 1e3}] [percent $cluster_worst] [expr {$top_worst * 1e3}] [percent $top_worst]]

  # The top's own cells and macros
  array set pin_drops {}
  foreach row $top_rows {
    lassign $row inst x y drop
    if {[dict exists $copies $inst]} {
      lappend pin_drops($inst) $drop
      continue
    }
    note $grid,rme_top,$rail $x $y [expr {$power_scale * [percent $drop]}] \
      [format "top %s, %.2f%% own" $inst [percent $drop]]
  }

  # Every copy over its own nodes
  dict for {copy placement} $copies {
    if {![info exists pin_drops($copy)]} {
      fail "$grid $rail: the top's IR run has no node on a supply pin of $copy"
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
      note $grid,rme_cluster,$rail $die_x $die_y $combined \
        [format "%s %s, %.2f%% own, %.2f%% at its pins" $copy $inst [percent $drop] [percent $pin_worst]]
    }
    if {$outside > 0} {
      fail "$grid $rail: $outside partition nodes lie outside the $width x $height um of $copy ($orient)"
    }
    puts [format "ir_combined: %s %s %s %-4s %d pin nodes at %.2f%% to %.2f%%, combined up to %.2f%%" \
      $grid $rail $copy $orient [llength $pin_drops($copy)] [percent $pin_best] [percent $pin_worst] $copy_worst]
  }
}

foreach grid {after before local} {
  foreach rail $rails {
    combine $grid [dict get $grid_dirs $grid] $rail
  }
}

# Worst of both levels in a tile
proc tile_worst {grid rail column row} {
  global worst
  set value ""
  foreach level {rme_top rme_cluster} {
    set key "$grid,$level,$rail,$column,$row"
    if {[info exists worst($key)] && ($value eq "" || $worst($key) > $value)} {
      set value $worst($key)
    }
  }
  return $value
}

# =============================================================================
# Signed-off grid against the limit
# =============================================================================

foreach rail $rails {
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
      set value [tile_worst after $rail $column $tile_row]
      if {$value eq ""} {
        append line "    ."
      } else {
        append line [format " %4.2f" $value]
      }
    }
    puts $line
  }

  set listed 0
  set rail_worst 0.0
  for {set column 0} {$column < $columns} {incr column} {
    for {set tile_row 0} {$tile_row < $rows_of_tiles} {incr tile_row} {
      foreach level {rme_top rme_cluster} {
        set key "after,$level,$rail,$column,$tile_row"
        if {![info exists worst($key)]} {
          continue
        }
        set rail_worst [expr {max($rail_worst, $worst($key))}]
        if {$worst($key) <= $list_pct} {
          continue
        }
        incr listed
        set region [tile_region $column $tile_row]
        if {$worst($key) > $limit_pct} {
          fail [format "%s %s: %.2f%% of %.1f V, limit %.0f%% (%s)" \
            $rail $region $worst($key) $supply_v $limit_pct $source($key)]
        } else {
          puts [format "ir_combined: %s %s %.2f%% (%s)" $rail $region $worst($key) $source($key)]
        }
      }
    }
  }
  puts [format "ir_combined: %s worst %.2f%%, %d regions above %.1f%%" $rail $rail_worst $listed $list_pct]
}

# =============================================================================
# Region names
# =============================================================================

# The spine lies between the west and east copies and the channel between
# the south and north ones. The channel's mouths are its tiles at the west
# and east die edges, beside the ingress and report pins.
set spine_low    [lindex [dict get $copies u_cluster_0] 3]
set channel_low  [lindex [dict get $copies u_cluster_0] 4]
set spine_high   [lindex [dict get $copies u_cluster_3] 1]
set channel_high [lindex [dict get $copies u_cluster_3] 2]

proc area_of {x y} {
  global copies spine_low spine_high channel_low channel_high die_width tile_um
  dict for {copy placement} $copies {
    lassign $placement orient x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return $copy
    }
  }
  if {$x >= $spine_low && $x <= $spine_high} {
    return spine
  }
  set side [expr {$x < $spine_low ? "west" : "east"}]
  if {$x < $tile_um || $x > $die_width - $tile_um} {
    return "$side channel mouth"
  }
  return "$side channel"
}

# A tile is named by the macro that covers most of it, else by the unit
# with the most cell area in it. Cells without hierarchy (fill, taps,
# buffers that repair added) name no unit.
array set unit_names {
  u_dispatcher dispatcher u_context_store "context store" u_report_arbiter "report arbiter"
  u_report_queue "report queue" u_ingress ingress u_config configuration u_apb_regs "APB registers"
  u_cdc_handshake "APB crossing" u_merge "merge network" u_slot_buffer "slot buffer"
  u_report "lane report" u_match "lane match"
}
array set macro_names {rme_top SRAM rme_cluster "SRAM wall"}

proc unit_of {name} {
  global unit_names
  set parts [split $name /]
  if {[llength $parts] < 2} {
    return ""
  }
  if {[string match u_lane_* [lindex $parts 0]]} {
    if {[llength $parts] > 2 && [info exists unit_names([lindex $parts 1])]} {
      return $unit_names([lindex $parts 1])
    }
    return "lane pipeline"
  }
  if {[info exists unit_names([lindex $parts 0])]} {
    return $unit_names([lindex $parts 0])
  }
  return [lindex $parts 0]
}

# Cell and macro area of each tile, by level and unit, for one block placed
# by the given transform, and the cell power of each tile with the share of
# the cells that drive clock nets
proc tally_units {level block placement watts} {
  global unit_area macro_area tile_power clock_power tile_um columns rows_of_tiles
  set um [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [to_die $placement [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}]] ax ay
    lassign [to_die $placement [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]] bx by
    set x_min [expr {min($ax, $bx)}]
    set x_max [expr {max($ax, $bx)}]
    set y_min [expr {min($ay, $by)}]
    set y_max [expr {max($ay, $by)}]
    if {[$master isBlock]} {
      if {[$master getName] eq "rme_cluster"} {
        continue
      }
      for {set column [expr {int($x_min / $tile_um)}]} {$column * $tile_um < $x_max && $column < $columns} {incr column} {
        for {set row [expr {int($y_min / $tile_um)}]} {$row * $tile_um < $y_max && $row < $rows_of_tiles} {incr row} {
          set overlap [expr {(min($x_max, ($column + 1) * $tile_um) - max($x_min, $column * $tile_um))
                             * (min($y_max, ($row + 1) * $tile_um) - max($y_min, $row * $tile_um))}]
          set key "$level,$column,$row"
          if {![info exists macro_area($key)] || $overlap > [lindex $macro_area($key) 1]} {
            set macro_area($key) [list "[$master getName] $name" $overlap]
          }
        }
      }
      continue
    }

    set column [expr {max(0, min(int(($x_min + $x_max) / 2 / $tile_um), $columns - 1))}]
    set row    [expr {max(0, min(int(($y_min + $y_max) / 2 / $tile_um), $rows_of_tiles - 1))}]
    set key "$level,$column,$row"
    set plain [string map {\\ {}} $name]
    if {[dict exists $watts $plain]} {
      set power [dict get $watts $plain]
      set tile_power($key) [expr {[info exists tile_power($key)] ? $tile_power($key) + $power : $power}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_power($key) [expr {[info exists clock_power($key)] ? $clock_power($key) + $power : $power}]
          break
        }
      }
    }

    set unit [unit_of $name]
    if {$unit eq ""} {
      continue
    }
    if {![info exists unit_area($key,$unit)]} {
      set unit_area($key,$unit) 0.0
    }
    set unit_area($key,$unit) [expr {$unit_area($key,$unit) + ($x_max - $x_min) * ($y_max - $y_min)}]
  }
}

# Cell powers of the signed-off power runs, in watts
proc read_watts {path} {
  set watts [dict create]
  if {![file exists $path]} {
    fail "missing $path"
    return $watts
  }
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] == 6 && [string is double -strict [lindex $fields 5]]} {
      dict set watts [lindex $fields 0] [lindex $fields 5]
    }
  }
  close $file
  return $watts
}

tally_units rme_top $block {R0 0.0 0.0 0.0 0.0} [read_watts $ir_dir/rme_top/power/instances.tsv]
set cluster_database [odb::dbDatabase_create]
odb::read_db $cluster_database $cluster_db
set cluster_block [[$cluster_database getChip] getBlock]
set cluster_watts [read_watts $ir_dir/rme_cluster/power/instances.tsv]
dict for {copy placement} $copies {
  tally_units rme_cluster $cluster_block $placement $cluster_watts
}

# Cell power of a tile and the part of it in clock cells, in mW
proc tile_milliwatts {level column row} {
  global tile_power clock_power
  set key "$level,$column,$row"
  set cells [expr {[info exists tile_power($key)] ? $tile_power($key) : 0.0}]
  set clock [expr {[info exists clock_power($key)] ? $clock_power($key) : 0.0}]
  return [format "%.3f,%.3f" [expr {1e3 * $cells}] [expr {1e3 * $clock}]]
}

proc tile_unit {level column row} {
  global unit_area macro_area macro_names tile_um
  set key "$level,$column,$row"
  if {[info exists macro_area($key)] && [lindex $macro_area($key) 1] > $tile_um * $tile_um / 2} {
    lassign [lindex $macro_area($key) 0] master name
    return "$macro_names($level) ([string map {/u_sram {}} $name])"
  }
  set best ""
  set best_area 0.0
  foreach entry [array names unit_area "$key,*"] {
    if {$unit_area($entry) > $best_area} {
      set best [lindex [split $entry ,] 3]
      set best_area $unit_area($entry)
    }
  }
  if {$best eq "" && [info exists macro_area($key)]} {
    lassign [lindex $macro_area($key) 0] master name
    return "$macro_names($level) ([string map {/u_sram {}} $name])"
  }
  return [expr {$best eq "" ? "fill and taps" : $best}]
}

# =============================================================================
# Region table
# =============================================================================

# Every tile of a level above the listing limit with the base grid, with its
# drop on the local repair and on the signed-off grid. The signed-off grid
# differs from the base over the whole die in its M8 and M9 straps, and
# locally in the sets of M7 and M5 straps over the spine and the channels.
array set local_change {
  spine                "M7 pairs and M5 at half pitch over the spine"
  "west channel"       "M5 at half pitch in the channel"
  "east channel"       "M5 at half pitch in the channel"
  "west channel mouth" "M5 at half pitch in the channel"
  "east channel mouth" "M5 at half pitch in the channel, M5 pair at the east edge"
}
set die_wide_change "M8 and M9 straps 2 um at 7.2 um over the whole die"

file mkdir $out_dir
set table_path $out_dir/ir_regions.csv
set table [open $table_path w]
puts $table "# ir_regions.csv : written by scripts/checks/ir_combined.tcl"
puts $table "level,region,area,unit,rail,before_pct,local_pct,after_pct,cell_mw,clock_mw,change,worst_node_after"

foreach level $levels {
  set listed 0
  set still_high 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set tile_row 0} {$tile_row < $rows_of_tiles} {incr tile_row} {
      foreach rail $rails {
        set before_key "before,$level,$rail,$column,$tile_row"
        if {![info exists worst($before_key)] || $worst($before_key) <= $list_pct} {
          continue
        }
        incr listed
        set before $worst($before_key)
        set values {}
        foreach grid {local after} {
          set key "$grid,$level,$rail,$column,$tile_row"
          lappend values [expr {[info exists worst($key)] ? $worst($key) : ""}]
        }
        lassign $values local after
        lassign $where($before_key) x y
        set area   [area_of $x $y]
        set unit   [tile_unit $level $column $tile_row]
        set region [tile_region $column $tile_row]
        set change $die_wide_change
        if {[info exists local_change($area)]} {
          append change ", with " $local_change($area)
        }
        if {$local ne "" && $local > $list_pct} {
          append change [format " (die-wide: the local repair leaves %.2f%%)" $local]
        } elseif {$local ne ""} {
          append change [format " (the local repair alone reaches %.2f%%)" $local]
        }
        set local_text none
        if {$local ne ""} {
          set local_text [format %.2f $local]
        }
        set after_text   none
        set after_source ""
        if {$after ne ""} {
          set after_text   [format %.2f $after]
          set after_source $source(after,$level,$rail,$column,$tile_row)
        }
        puts $table [format "%s,%s,%s,%s,%s,%.2f,%s,%s,%s,\"%s\",\"%s\"" $level $region $area $unit $rail $before \
          $local_text $after_text [tile_milliwatts $level $column $tile_row] $change $after_source]
        if {$after eq ""} {
          fail "$level $rail $region ($area, $unit): the signed-off grid's runs have no node in this tile"
        } elseif {$after > $limit_pct} {
          incr still_high
          fail [format "%s %s %s (%s, %s): %.2f%% after repair (%.2f%% before), limit %.0f%%" \
            $level $rail $region $area $unit $after $before $limit_pct]
        }
      }
    }
  }
  set analysed [llength [array names worst "before,$level,*"]]
  puts [format "ir_combined: %s %d of %d tiles and rails above %.1f%% with the %s, %d of them above %.0f%% after repair" \
    $level $listed $analysed $list_pct [dict get $grid_names before] $still_high $limit_pct]
}
close $table
puts "ir_combined: region table in $table_path"

# Summary of the table by area and unit, as a table for the specification
proc span {values} {
  set values [lsearch -all -inline -not $values none]
  if {[llength $values] == 0} {
    return "none"
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$high - $low < 0.005} {
    return [format %.2f $low]
  }
  return [format "%.2f-%.2f" $low $high]
}

set file [open $table_path]
gets $file
gets $file
array set groups {}
array set group_tiles {}
array set group_clock {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] level region area unit rail before local after cells clock
  regsub { \(.*} $unit {} unit
  lappend groups([list $level $area $unit $rail]) [list $before $local $after]
  lappend group_clock([list $level $area $unit]) $clock
  set group_tiles([list $level $area $unit],$region) 1
}
close $file

set titles {Area Unit Tiles "VDD before" "VDD local" "VDD after" "VSS before" "VSS local" "VSS after" "Clock mW max"}
foreach level $levels {
  set lines {}
  set seen {}
  foreach key [lsort [array names groups [list $level *]]] {
    lassign $key - area unit
    if {[list $area $unit] in $seen} {
      continue
    }
    lappend seen [list $area $unit]
    set line [list $area $unit [llength [array names group_tiles [list $level $area $unit],*]]]
    foreach rail $rails {
      set entries {}
      if {[info exists groups([list $level $area $unit $rail])]} {
        set entries $groups([list $level $area $unit $rail])
      }
      foreach index {0 1 2} {
        if {[llength $entries] == 0} {
          lappend line "-"
        } else {
          lappend line [span [lmap entry $entries {lindex $entry $index}]]
        }
      }
    }
    lappend line [format %.2f [tcl::mathfunc::max {*}$group_clock([list $level $area $unit])]]
    lappend lines $line
  }
  set widths [lmap title $titles {string length $title}]
  foreach line $lines {
    set index 0
    foreach cell $line {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set path $out_dir/ir_regions_$level.rst
  set file [open $path w]
  puts $file $rule
  puts $file [string trimright [join [lmap width $widths title $titles {format "%-*s" $width $title}] "  "]]
  puts $file $rule
  foreach line $lines {
    puts $file [string trimright [join [lmap width $widths cell $line {format "%-*s" $width $cell}] "  "]]
  }
  puts $file $rule
  close $file
  puts "ir_combined: $level summary of [llength $lines] groups in $path"
}

# =============================================================================
# Maps
# =============================================================================

# One picture a level: the base grid, the local repair and the signed-off
# grid side by side, VDD above VSS, each tile in the colour of its band.
set bands {
  1.5 {26 152 80}  2.0 {145 207 96}  2.5 {217 239 139}
  3.0 {254 224 139} 4.0 {252 141 89} 1e9 {215 48 39}
}
set scale  12
set gap    16
set margin 24
set panel_width  [expr {$columns * $scale}]
set panel_height [expr {$rows_of_tiles * $scale}]
set image_width  [expr {$margin + 3 * $panel_width + 2 * $gap + 8}]
set image_height [expr {$margin + 2 * ($panel_height + $gap) + 40}]
set key_top      [expr {$margin + 2 * ($panel_height + $gap)}]
set key_labels   {"1.5 or less" "1.5 to 2.0" "2.0 to 2.5" "2.5 to 3.0" "3.0 to 4.0" "above 4.0" "no node"}
set key_values   {1.0 1.8 2.3 2.8 3.5 5.0 {}}
set key_step     96

proc colour {value} {
  global bands
  if {$value eq ""} {
    return {235 235 235}
  }
  foreach {limit rgb} $bands {
    if {$value <= $limit} {
      return $rgb
    }
  }
}

foreach level $levels {
  set pixels {}
  for {set y 0} {$y < $image_height} {incr y} {
    lappend pixels [lrepeat $image_width {255 255 255}]
  }
  set panel 0
  foreach rail $rails {
    set grid_index 0
    foreach grid {before local after} {
      set left [expr {$margin + $grid_index * ($panel_width + $gap)}]
      set top  [expr {$margin + $panel * ($panel_height + $gap)}]
      for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows_of_tiles} {incr row} {
          set key "$grid,$level,$rail,$column,$row"
          set rgb [colour [expr {[info exists worst($key)] ? $worst($key) : ""}]]
          set y0 [expr {$top + ($rows_of_tiles - 1 - $row) * $scale}]
          for {set dy 0} {$dy < $scale - 1} {incr dy} {
            set line [lindex $pixels [expr {$y0 + $dy}]]
            for {set dx 0} {$dx < $scale - 1} {incr dx} {
              lset line [expr {$left + $column * $scale + $dx}] $rgb
            }
            lset pixels [expr {$y0 + $dy}] $line
          }
        }
      }

      # Copy outlines
      dict for {copy placement} $copies {
        lassign $placement orient x_min y_min x_max y_max
        set px0 [expr {$left + int($x_min / $tile_um * $scale)}]
        set px1 [expr {min($left + $panel_width - 1, $left + int($x_max / $tile_um * $scale))}]
        set py0 [expr {$top + $panel_height - 1 - int($y_max / $tile_um * $scale)}]
        set py1 [expr {min($top + $panel_height - 1, $top + $panel_height - 1 - int($y_min / $tile_um * $scale))}]
        set py0 [expr {max($top, $py0)}]
        foreach py [list $py0 $py1] {
          set line [lindex $pixels $py]
          for {set px $px0} {$px <= $px1} {incr px} {
            lset line $px {0 0 0}
          }
          lset pixels $py $line
        }
        for {set py $py0} {$py <= $py1} {incr py} {
          set line [lindex $pixels $py]
          lset line $px0 {0 0 0}
          lset line $px1 {0 0 0}
          lset pixels $py $line
        }
      }
      incr grid_index
    }
    incr panel
  }

  # Colour key
  set index 0
  foreach value $key_values {
    set rgb [colour $value]
    for {set y $key_top} {$y < $key_top + $scale} {incr y} {
      set line [lindex $pixels $y]
      for {set x 0} {$x < $scale} {incr x} {
        lset line [expr {$margin + $index * $key_step + $x}] $rgb
      }
      lset pixels $y $line
    }
    incr index
  }

  set ppm $out_dir/ir_map_$level.ppm
  set file [open $ppm wb]
  puts -nonewline $file "P6\n$image_width $image_height\n255\n"
  foreach line $pixels {
    puts -nonewline $file [binary format c* [concat {*}$line]]
  }
  close $file

  # Labels and the colour key
  set labels {}
  set grid_index 0
  foreach grid {before local after} {
    set x [expr {$margin + $grid_index * ($panel_width + $gap)}]
    lappend labels -annotate +$x+16 [dict get $grid_names $grid]
    incr grid_index
  }
  set panel 0
  foreach rail $rails {
    set y [expr {$margin + $panel * ($panel_height + $gap) + $panel_height / 2}]
    lappend labels -annotate 270x270+16+[expr {$y + 12}] $rail
    incr panel
  }
  set index 0
  foreach label $key_labels {
    lappend labels -annotate +[expr {$margin + $index * $key_step + $scale + 4}]+[expr {$key_top + $scale - 1}] $label
    incr index
  }
  lappend labels -annotate +$margin+[expr {$image_height - 6}] \
    "$level: combined drop in %% of 0.7 V at 1.25 times the virus power, worst node of each 20 um tile"
  set png $out_dir/ir_map_$level.png
  if {[catch {exec convert $ppm -font DejaVu-Sans -pointsize 11 -fill black {*}$labels $png} message]} {
    fail "$png not drawn: $message"
  } else {
    puts "ir_combined: map $png"
  }
}

if {$failures > 0} {
  puts "ir_combined: FAIL $failures"
  exit 1
}
puts [format "ir_combined: PASS both rails within %.0f%% of %.1f V at %.2f times the virus power, every region above %.1f%% with the base grid within it after repair" \
  $limit_pct $supply_v $power_scale $list_pct]
exit 0
