# -----------------------------------------------------------------------------
# utilization.tcl : partition starting utilization and top channel widths
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/utilization.tcl
# CHECK_CLUSTER_DB and CHECK_TOP_DB may name other floorplan databases.

set utilization_pct {53.0 55.0}
set channel_max_um  12.0
set failures 0
proc fail {message} {
  global failures
  puts "utilization: FAIL $message"
  incr failures
}

proc open_db {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc first_existing {paths} {
  foreach path $paths {
    if {[file exists $path]} {
      return $path
    }
  }
  return ""
}

# =============================================================================
# Partition starting utilization
# =============================================================================

# Cell and macro area over the core, as the specification derives the die.
# Cells are those of the synthesized netlist with each flop counted as the
# scan flop that replaces it at placement, taps and endcaps left out.
set path [first_existing {build/rme_cluster/2_floorplan.odb build/rme_cluster/3_pdn.odb}]
if {[info exists ::env(CHECK_CLUSTER_DB)]} {
  set path $::env(CHECK_CLUSTER_DB)
}
if {$path eq "" || ![file exists $path]} {
  fail "rme_cluster: no floorplan database"
} else {
  set db    [open_db $path]
  set block [[$db getChip] getBlock]
  set um2   [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area  0.0
  set scan_area  0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
    switch [$master getType] {
      BLOCK {
        set macro_area [expr {$macro_area + $area}]
        continue
      }
      CORE_WELLTAP - CORE_SPACER {
        continue
      }
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]

    # The same flop at the size of the scan flop that replaces it
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
      set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$scan ne "NULL"} {
        set area [expr {[$scan getWidth] * double([$scan getHeight]) / $um2}]
      }
    }
    set scan_area [expr {$scan_area + $area}]
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $um2}]
  }
  set core      [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $um2}]

  puts [format "utilization: rme_cluster %s" $path]
  puts [format "utilization:   %d cells %.1f um2 (%.1f um2 with scan flops), macros %.1f um2" \
    $cells $cell_area $scan_area $macro_area]
  puts [format "utilization:   core %.1f um2, rows %.1f um2" $core_area $row_area]
  if {$row_area <= 0.0} {
    fail "rme_cluster: no rows"
  } else {
    set start_pct [expr {100.0 * ($scan_area + $macro_area) / $core_area}]
    puts [format "utilization:   cells over rows %.1f%% (%.1f%% with scan flops), not judged" \
      [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * $scan_area / $row_area}]]
    puts [format "utilization:   cells and macros over the core %.1f%% with scan flops" $start_pct]
    lassign $utilization_pct low high
    if {$start_pct < $low || $start_pct > $high} {
      fail [format "rme_cluster: starting utilization %.1f%% outside %.0f%% to %.0f%%" $start_pct $low $high]
    }
  }
}

# =============================================================================
# Channels between the partitions
# =============================================================================

# Partitions that overlap in x face each other across a plain channel. Those
# that overlap in y stand on either side of the spine, which holds logic and
# is reported but not judged.
set path [first_existing {build/rme_top/2_floorplan.odb build/rme_top/3_pdn.odb}]
if {[info exists ::env(CHECK_TOP_DB)]} {
  set path $::env(CHECK_TOP_DB)
}
if {$path eq "" || ![file exists $path]} {
  fail "rme_top: no floorplan database"
} else {
  set db    [open_db $path]
  set block [[$db getChip] getBlock]
  set um    [expr {double([$block getDbUnitsPerMicron])}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_cluster_[0-3]$} [$inst getName]]} {
      lappend partitions $inst
    }
  }
  puts "utilization: rme_top $path, [llength $partitions] partitions"
  if {[llength $partitions] != 4} {
    fail "rme_top: [llength $partitions] partitions u_cluster_0 to u_cluster_3 found, expected 4"
  }
  set channels 0
  foreach a $partitions {
    foreach b $partitions {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax]) / $um}]
      set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax]) / $um}]
      set pair "[$a getName] and [$b getName]"
      if {$gap_x < 0 && $gap_y < 0} {
        fail "rme_top: $pair overlap"
      } elseif {$gap_x < 0} {
        incr channels
        puts [format "utilization:   channel %.2f um between %s" $gap_y $pair]
        if {$gap_y > $channel_max_um} {
          fail [format "rme_top: channel between %s is %.2f um, wider than %.0f um" $pair $gap_y $channel_max_um]
        }
      } elseif {$gap_y < 0} {
        puts [format "utilization:   spine %.2f um between %s, not judged" $gap_x $pair]
      }
    }
  }
  if {$channels == 0} {
    fail "rme_top: no pair of partitions faces across a channel"
  }
}

if {$failures > 0} {
  puts "utilization: FAIL $failures"
  exit 1
}
puts "utilization: PASS"
exit 0
