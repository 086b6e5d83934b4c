# -----------------------------------------------------------------------------
# ir_floorplan.tcl : static drop of the top grid before placement
# -----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# =============================================================================
# Power map
# =============================================================================

# The virus power is an estimate. The SRAMs draw their specification figures,
# read every cycle, and the rest is spread over the partitions' logic and the
# spine in proportion to their cell area in the unplaced netlists.
set virus_mw 250.0
array set sram_mw {
  fakeram7_256x32  2.0
  fakeram_256x64   3.0
  fakeram_256x128  5.0
  fakeram7_128x64  2.0
}

proc logic_area {block} {
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"
        || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $um / $um}]
  }
  return $area
}

# Partition, from its own database
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(BLOCK_BUILD)/3_pdn.odb
set partition_block [[$partition_db getChip] getBlock]
set partition_area  [logic_area $partition_block]
set partition_sram_mw 0.0
set wall_edge 0
foreach inst [$partition_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set partition_sram_mw [expr {$partition_sram_mw + $sram_mw([$master getName])}]
    set wall_edge [expr {max($wall_edge, [[$inst getBBox] xMax])}]
  }
}

# Top
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set um    [expr {double([$block getDbUnitsPerMicron])}]

set partitions {}
set srams      {}
set taps       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rme_cluster"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {[string match TAPCELL* [$master getName]] && [$inst isPlaced]} {
    lappend taps $inst
  }
}
set spine_area [logic_area $block]

set top_sram_mw 0.0
foreach inst $srams {
  set top_sram_mw [expr {$top_sram_mw + $sram_mw([[$inst getMaster] getName])}]
}
set logic_mw [expr {$virus_mw - [llength $partitions] * $partition_sram_mw - $top_sram_mw}]
set total_area [expr {[llength $partitions] * $partition_area + $spine_area}]
set partition_logic_mw [expr {$logic_mw * $partition_area / $total_area}]
set spine_logic_mw     [expr {$logic_mw * $spine_area / $total_area}]

# =============================================================================
# Resistance and loads
# =============================================================================

# No Liberty view of a design cell is read, so that the solver draws exactly
# the powers set here. The RVT view only gives the units of set_layer_rc.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance (PSM-0021). These are the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] \
    -power [expr {($partition_sram_mw + $partition_logic_mw) * 1e-3}]
}
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] \
    -power [expr {$sram_mw([[$inst getMaster] getName]) * 1e-3}]
}

# Spine logic goes on the placed tap cells, which stand at even steps along
# every row of the spine and the channels.
set tap_w [expr {$spine_logic_mw * 1e-3 / [llength $taps]}]
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_w
}

# The solver puts a macro's current on one node for each pin shape, at the
# middle of the shape, so the partition's full-width M6 straps would feed it
# down its center line alone. Short pieces are added along each strap of the
# abstract, closer over the SRAM wall, so that the nodes follow the estimated
# power density of the wall and of the logic.
set partition_master [[ord::get_db] findMaster rme_cluster]
set width  [$partition_master getWidth]
set height [$partition_master getHeight]
set wall_density  [expr {$partition_sram_mw / double($wall_edge)}]
set logic_density [expr {$partition_logic_mw / double($width - $wall_edge)}]
set logic_step [expr {round(5.4 * $um)}]
set wall_step  [expr {round(5.4 * $um * $logic_density / $wall_density)}]
set piece      [expr {round(0.2 * $um)}]
set pieces 0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    set straps {}
    foreach box [$mpin getGeometry] {
      if {[$box getDX] > $width / 2} {
        lappend straps [list [$box getTechLayer] [$box yMin] [$box yMax]]
      }
    }
    foreach strap $straps {
      lassign $strap layer y_min y_max
      set x [expr {$wall_step / 2}]
      while {$x < $width - $piece} {
        odb::dbBox_create $mpin $layer $x $y_min [expr {$x + $piece}] $y_max
        incr pieces
        incr x [expr {$x < $wall_edge ? $wall_step : $logic_step}]
      }
    }
  }
}

# =============================================================================
# Bumps
# =============================================================================

# The solver feeds a net over all of its pins, which would be every M9 strap.
# The pins are turned into plain wires, and each bump point becomes a pin
# box on its strap, a third of the 16 um pad long.
set bumps {}
set file [open $build/bumps.txt]
while {[gets $file line] >= 0} {
  lappend bumps $line
}
close $file

proc feed_from_bumps {block tech net_name bumps} {
  set um  [expr {double([$block getDbUnitsPerMicron])}]
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set count 0
  foreach bump $bumps {
    lassign $bump bump_net layer x y
    if {$bump_net ne $net_name} {
      continue
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round(($x - 0.8) * $um)}] [expr {round(($y - 8.0 / 3) * $um)}] \
      [expr {round(($x + 0.8) * $um)}] [expr {round(($y + 8.0 / 3) * $um)}]
    incr count
  }
  $bpin setPlacementStatus FIRM
  return $count
}

# =============================================================================
# Analysis
# =============================================================================

set nets {VDD VSS}
foreach net_name $nets {
  set sources($net_name) [feed_from_bumps $block $tech $net_name $bumps]
  analyze_power_grid -net $net_name -voltage_file $build/ir_floorplan_$net_name.voltage.csv \
    -enable_em -em_outfile $build/ir_floorplan_$net_name.current.csv
}

# =============================================================================
# Report
# =============================================================================

# The top has 1.9% of the supply at the virus power. A region is listed when
# its drop with the partition's 0.5% added, at 1.25 times the power, is over
# 2.5%.
set top_share   1.9
set inner_share 0.5
set scale       1.25
set list_limit  2.5

proc region_of {x y spine_low spine_high} {
  if {$x >= $spine_low && $x <= $spine_high} {
    return [format "spine y %03d-%03d" [expr {int($y / 50) * 50}] [expr {int($y / 50) * 50 + 50}]]
  }
  return [expr {$x < $spine_low ? "channel west" : "channel east"}]
}

set spine_low  [expr {$width / $um}]
set spine_high [expr {[[$block getDieArea] xMax] / $um - $width / $um}]

foreach net_name $nets {
  set file [open $build/ir_floorplan_$net_name.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set region $name
    } else {
      set region [region_of $x $y $spine_low $spine_high]
    }
    if {![info exists worst($net_name,$region)] || $drop > $worst($net_name,$region)} {
      set worst($net_name,$region) $drop
    }
    if {![info exists worst($net_name)] || $drop > $worst($net_name)} {
      set worst($net_name) $drop
      set where($net_name) "$name ($x, $y)"
    }
  }
  close $file
}

set report [open $build/ir_floorplan.rpt w]
puts $report "ir_floorplan: static drop of the top grid at the estimated virus power"
puts $report "ir_floorplan: supply $supply V (SS), sources from bumps.txt, M8 and M9 by set_layer_rc"
puts $report ""
puts $report "Estimated power map (mW)"
puts $report [format "  %-36s %8s %10s" load count "mW each"]
puts $report [format "  %-36s %8d %10.2f" "partition SRAMs" [llength $partitions] $partition_sram_mw]
puts $report [format "  %-36s %8d %10.2f" "partition logic ([format %.0f $partition_area] um2)" \
  [llength $partitions] $partition_logic_mw]
foreach inst $srams {
  puts $report [format "  %-36s %8d %10.2f" [[$inst getMaster] getName] 1 \
    $sram_mw([[$inst getMaster] getName])]
}
puts $report [format "  %-36s %8d %10.4f" "spine logic on taps ([format %.0f $spine_area] um2)" \
  [llength $taps] [expr {$tap_w * 1e3}]]
puts $report [format "  %-36s %8s %10.2f" total "" $virus_mw]
puts $report [format "  partition wall edge %.3f um, piece steps %.3f um (wall) and %.3f um (logic), %d pieces" \
  [expr {$wall_edge / $um}] [expr {$wall_step / $um}] [expr {$logic_step / $um}] $pieces]
puts $report ""
puts $report "Worst drop per rail"
puts $report [format "  %-4s %8s %8s %8s %8s %8s  %s" net sources mV % "1.25x %" budget at]
foreach net_name $nets {
  set percent [expr {100.0 * $worst($net_name) / $supply}]
  puts $report [format "  %-4s %8d %8.2f %8.2f %8.2f %8.2f  %s" $net_name $sources($net_name) \
    [expr {$worst($net_name) * 1e3}] $percent [expr {$scale * $percent}] $top_share $where($net_name)]
}
puts $report ""
puts $report "Worst drop per region"
puts $report [format "  %-36s %-4s %8s %8s %10s" region net mV % "combined %"]
set listed {}
foreach key [lsort [array names worst *,*]] {
  lassign [split $key ,] net_name region
  set percent  [expr {100.0 * $worst($key) / $supply}]
  set combined [expr {$scale * ($percent + $inner_share)}]
  puts $report [format "  %-36s %-4s %8.2f %8.2f %10.2f" $region $net_name \
    [expr {$worst($key) * 1e3}] $percent $combined]
  if {$combined > $list_limit} {
    lappend listed [format "%s %s %.2f%%" $region $net_name $combined]
  }
}
puts $report ""
if {[llength $listed]} {
  puts $report "Regions over $list_limit% combined at $scale times the power"
  foreach entry $listed {
    puts $report "  $entry"
  }
} else {
  puts $report "No region over $list_limit% combined at $scale times the power"
}
close $report
puts "ir_floorplan: report in $build/ir_floorplan.rpt"
