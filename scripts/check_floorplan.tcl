# -----------------------------------------------------------------------------
# check_floorplan.tcl : partition floorplan and scan rules on a placed database
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DB names the placed database and CHECK_START_DB the floorplan; by
# default they are the partition's global placement and floorplan, which CI
# builds.
foreach {name default} {
  CHECK_DB       build/rme_cluster/4_1_global.odb
  CHECK_START_DB build/rme_cluster/2_floorplan.odb
} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Partition targets. The die is sized from the cell area at the starting
# utilization (specification, section 7.2), so its bounds follow that.
set die_width      {140.0 150.0}
set die_height     {158.0 166.0}
set utilization    {0.53 0.55}
set pin_channel    3.9
set halo           2.0
set chain_count    8
set top_layer      M6
set pin_layers     {M4}
set macro_count    8
set lane_share     0.8

# =============================================================================
# Starting utilization
# =============================================================================

# Cells and macros over the core of the floorplan database, with every flop
# counted at the size of the scan flop that replaces it
set start [odb::dbDatabase_create]
odb::read_db $start $::env(CHECK_START_DB)
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$start findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start_block getCoreArea]
set start_utilization [expr {$area / ([$core dx] * double([$core dy]))}]
if {$start_utilization < [lindex $utilization 0] || $start_utilization > [lindex $utilization 1]} {
  fail [format "starting utilization %.3f outside %s" $start_utilization $utilization]
} else {
  pass [format "starting utilization %.3f" $start_utilization]
}

# =============================================================================
# Placed design
# =============================================================================

read_db $::env(CHECK_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set um    [expr {double([$block getDbUnitsPerMicron])}]

set width  [expr {[$die dx] / $um}]
set height [expr {[$die dy] / $um}]
if {$width < [lindex $die_width 0] || $width > [lindex $die_width 1] ||
    $height < [lindex $die_height 0] || $height > [lindex $die_height 1]} {
  fail [format "die %.2f x %.2f um outside %s x %s" $width $height $die_width $die_height]
} else {
  pass [format "die %.2f x %.2f um" $width $height]
}

# =============================================================================
# Macros
# =============================================================================

# Every macro stands in the wall on the west edge, fixed, inside the die,
# turned so that its pins face east toward the logic, with a clear pin channel
# in front of them. Lane 0 keeps the north half.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros, expected $macro_count"
}

set grid [expr {max(1, round([[$db getTech] getManufacturingGrid]))}]
set wall_east 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set wall_east [expr {max($wall_east, [$box xMax])}]
  if {![regexp {^u_lane_[01]/u_(class|next|opidx|opcode)/u_sram$} $name]} {
    fail "macro $name is not an SRAM of a lane wrapper"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
      incr pins
    }
  }
  if {$pins == 0 || $pin_x / $pins <= ([$box xMin] + [$box xMax]) / 2.0} {
    fail "macro $name ([$inst getOrient]) has its pins away from the logic"
  }
  set lane [string index $name 7]
  set north [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
  if {[string match *opcode* $name] || [string match *next* $name] || [string match *opidx* $name]} {
    if {$north != ($lane == 0)} {
      fail "macro $name is not in the half of lane $lane"
    }
  }
}

# Overlaps, spacing and the pin channel in front of every macro
set halo_dbu    [expr {round($halo * $um)}]
set channel_dbu [expr {round($pin_channel * $um)}]
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set box_b [$b getBBox]
    set dx [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
    set dy [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
    if {$dx < $halo_dbu && $dy < $halo_dbu} {
      fail "macros [$a getName] and [$b getName] are closer than $halo um"
    }
    if {$dy < 0 && [$box_b xMin] >= [$box_a xMax] && [$box_b xMin] - [$box_a xMax] < $channel_dbu} {
      fail "pin channel of [$a getName] narrower than $pin_channel um"
    }
  }
}

# Keep-outs: rows stay east of the wall's pin channel, so no cell can be
# legalized into the wall, its gaps or its channels.
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] < $wall_east + $channel_dbu} {
    fail "row [$row getName] reaches into the SRAM wall"
    break
  }
}
pass "[llength $macros] macros checked, wall east edge at [expr {$wall_east / $um}] um"

# Each lane's cells gather in the half of its macros and pins.
foreach lane {0 1} {
  set cells 0
  set inside 0
  foreach inst [$block getInsts] {
    if {[string match u_lane_$lane/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      incr cells
      set north [expr {[lindex [$inst getLocation] 1] > [$die yCenter]}]
      if {$north == ($lane == 0)} {
        incr inside
      }
    }
  }
  set share [expr {$cells ? double($inside) / $cells : 0.0}]
  if {$share < $lane_share} {
    fail [format "%.0f%% of the cells of lane %d in its half, expected %.0f%%" \
      [expr {100 * $share}] $lane [expr {100 * $lane_share}]]
  } else {
    pass [format "%.0f%% of the cells of lane %d in its half" [expr {100 * $share}] $lane]
  }
}

# =============================================================================
# Pins
# =============================================================================

# Every signal pin lies on the east edge, on M4, and each lane's link
# pins beside its own half.
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] != [$die xMax] || [lsearch $pin_layers $layer] < 0} {
        fail "pin $name on $layer is not on the east edge"
        incr misplaced
      }
      if {([string match l0_* $name] && [$box yMin] < [$die yCenter]) ||
          ([string match l1_* $name] && [$box yMax] > [$die yCenter])} {
        fail "pin $name lies beside the other lane"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass "signal pins on the east edge"
}

# =============================================================================
# Supply
# =============================================================================

# The supply pins are M6 straps, and every cell and macro is on both nets.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "supply net $net_name missing"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne $top_layer} {
    fail "supply pins of $net_name on [lsort -unique $layers], expected $top_layer"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins of cells or macros unconnected"
} else {
  pass "supply pins connected"
}

# =============================================================================
# Layers
# =============================================================================

set tech [$db getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "routing allowed above $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
pass "routing and supply layers up to $top_layer"

# =============================================================================
# Scan
# =============================================================================

# Every flop is a scan flop, its scan enable comes from test_se, and the
# chains run from test_si[k] to test_so[k] through every flop exactly once.
# Port buffers and repair buffers on the way are followed, so a load is
# either a pin of a cell or an output port.
proc follow {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[follow [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc pin_name {load} {
  if {[string match _* $load]} {
    return [[$load getMTerm] getName]
  }
  return $load
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain flops or latches without scan"
}

set enabled 0
foreach load [follow [[$block findBTerm test_se] getNet]] {
  if {[pin_name $load] eq "SE" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
    incr enabled
  }
}
if {$enabled != [llength $flops]} {
  fail "$enabled of [llength $flops] scan enables on test_se"
}

set chained 0
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "test_si\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan input test_si\[$k\] missing"
    continue
  }
  set net    [$bterm getNet]
  set length 0
  while {$length <= [llength $flops]} {
    set loads [follow $net]
    set next {}
    foreach load $loads {
      if {[pin_name $load] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      break
    }
    incr length
    set net [[[[lindex $next 0] getInst] findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    fail "chain $k forks after $length flops"
  } elseif {[lsearch -exact $loads "test_so\[$k\]"] < 0} {
    fail "chain $k does not end at test_so\[$k\]"
  }
  incr chained $length
  puts "check_floorplan: chain $k holds $length flops"
}
if {$chained != [llength $flops]} {
  fail "chains hold $chained of [llength $flops] flops"
} else {
  pass "$chain_count chains through all [llength $flops] scan flops"
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
