# -----------------------------------------------------------------------------
# bad_inputs.tcl : faulty databases for the check self-tests
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/bad_inputs.tcl
# with BAD_KIND, BAD_OUT and, except for channel, BAD_IN set.

set kind $::env(BAD_KIND)
set out  $::env(BAD_OUT)
file mkdir [file dirname $out]

# =============================================================================
# Top floorplan with a wide channel
# =============================================================================

# Four partition boxes of 125 um by 140 um around a 42 um spine, with 20 um
# between the north and south rows instead of 12 um.
if {$kind eq "channel"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
  set tech [$db getTech]
  set library [odb::dbLib_create $db partitions $tech]
  set master [odb::dbMaster_create $library rme_cluster]
  $master setType BLOCK
  $master setWidth 125000
  $master setHeight 140000
  $master setFrozen
  set chip [odb::dbChip_create $db $tech]
  set block [odb::dbBlock_create $chip rme_top]
  $block setDieArea [odb::Rect x 0 0 300000 300000]
  set places {
    u_cluster_0 4000   0      R0
    u_cluster_1 171000 0      MY
    u_cluster_2 4000   160000 MX
    u_cluster_3 171000 160000 R180
  }
  foreach {name x y orient} $places {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  odb::write_db $db $out
  puts "bad_inputs: wrote $out (partitions 20 um apart across the channel)"
  exit 0
}

# =============================================================================
# Hand-off views with five faults
# =============================================================================

# From a hand-off folder (BAD_IN): the fast Liberty is the slow one under the
# fast name, the typical one holds a line that is not Liberty, the
# partition's function-mode constraints name a port that it lacks, the top's
# shift constraints are missing, and the GDS is cut short. The other views
# are links to the folder's own.
if {$kind eq "handoff"} {
  set views [file normalize $::env(BAD_IN)]
  file delete -force $out
  file mkdir $out
  proc text_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
  }
  proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
  }
  set changed {rme_top_fast.lib rme_top_typical.lib rme_cluster.func.sdc rme_top.shift.sdc rme_top.gds}
  foreach path [glob $views/*] {
    if {[file tail $path] ni $changed} {
      file link -symbolic $out/[file tail $path] $path
    }
  }

  write_text $out/rme_top_fast.lib [string map {rme_top_slow rme_top_fast} [text_of $views/rme_top_slow.lib]]
  regsub {(library\s*\([^)]*\)\s*\{)} [text_of $views/rme_top_typical.lib] "\\1\n  delay_model table_lookup;\n" typical
  write_text $out/rme_top_typical.lib $typical
  write_text $out/rme_cluster.func.sdc "[text_of $views/rme_cluster.func.sdc]set_load 10 \[get_ports l2_out_valid\]\n"

  set file [open $views/rme_top.gds rb]
  set head [read $file 65536]
  close $file
  set file [open $out/rme_top.gds wb]
  puts -nonewline $file $head
  close $file
  puts "bad_inputs: wrote $out (five faulty views of $views)"
  exit 0
}

read_db $::env(BAD_IN)
set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Every LVT cell swapped for its SLVT twin
# =============================================================================

if {$kind eq "slvt"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] && [set master [$db findMaster $twin]] ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
  write_db $out
  puts "bad_inputs: wrote $out ($swapped cells swapped to SLVT)"
  exit 0
}

# =============================================================================
# Partition with two rows in five removed
# =============================================================================

if {$kind eq "rows"} {
  set removed 0
  set index 0
  foreach row [$block getRows] {
    if {$index % 5 < 2} {
      odb::dbRow_destroy $row
      incr removed
    }
    incr index
  }
  write_db $out
  puts "bad_inputs: wrote $out ($removed of $index rows removed)"
  exit 0
}

# =============================================================================
# Scan flop with its scan enable left open
# =============================================================================

# The flop in the middle of the sorted names loses its SE pin, which then
# floats in the netlist while the chain trace still finds the flop.
if {$kind eq "scan_enable"} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
    }
  }
  set flops [lsort $flops]
  set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
  [$victim findITerm SE] disconnect
  write_db $out
  puts "bad_inputs: wrote $out (SE of [$victim getName] left open)"
  exit 0
}

# =============================================================================
# Partition clock delayed ahead of its tree
# =============================================================================

# Twenty buffers between the clk port and the tree late every sink of the
# partition by about 300 ps at SS, against the top's registers too.
if {$kind eq "clock_delay"} {
  set bterm  [$block findBTerm clk]
  set net    [$bterm getNet]
  set master [$db findMaster BUFx2_ASAP7_75t_L]
  set core   [$block getCoreArea]
  set pin    [$bterm getBBox]
  set step [expr {2 * [$master getWidth]}]
  set x [expr {max([$core xMin], min([$core xMax] - 20 * $step, [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  set loads [$net getITerms]
  set previous $net
  for {set index 0} {$index < 20} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_delay_$index]
    $buffer setLocation [expr {$x + $index * $step}] $y
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block clock_delay_net_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $next
    set previous $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  write_db $out
  puts "bad_inputs: wrote $out (20 buffers ahead of [llength $loads] loads of clk)"
  exit 0
}

# =============================================================================
# IR runs of both levels with a partition hot spot
# =============================================================================

# Node voltages in the sign-off IR format for both levels, from the top's
# placement (BAD_IN). The top's drop at the pins of u_cluster_2 is the
# highest, so only that copy's hot spot exceeds 3% on VDD. VSS stays below.
if {$kind eq "ir"} {
  set supply 0.7
  set um   [expr {double([$block getDbUnitsPerMicron])}]
  set die  [$block getDieArea]
  set copy [$block findInst u_cluster_0]
  set width  [expr {[[$copy getBBox] getDX] / $um}]
  set height [expr {[[$copy getBBox] getDY] / $um}]

  # Drop as a fraction of the supply: a base and one round hot spot
  proc drop_at {x y base peak hot_x hot_y} {
    set distance2 [expr {($x - $hot_x) ** 2 + ($y - $hot_y) ** 2}]
    return [expr {$base + $peak * exp(-$distance2 / (2 * 6.0 ** 2))}]
  }
  proc volts {rail drop} {
    global supply
    return [expr {$rail eq "VSS" ? $drop * $supply : $supply * (1 - $drop)}]
  }

  array set partition_drop {VDD {0.0025 0.012} VSS {0.0020 0.006}}
  array set pin_drop {
    VDD,u_cluster_0 0.009 VDD,u_cluster_1 0.008 VDD,u_cluster_2 0.013 VDD,u_cluster_3 0.008
    VSS,u_cluster_0 0.008 VSS,u_cluster_1 0.008 VSS,u_cluster_2 0.008 VSS,u_cluster_3 0.008
  }
  array set top_drop {VDD {0.010 0.011} VSS {0.009 0.006}}
  set die_x [expr {[$die xMax] / $um}]
  set die_y [expr {[$die yMax] / $um}]

  foreach rail {VDD VSS} {
    # Partition nodes on a 2 um grid, hot spot at (30, 100) in its own frame
    file mkdir $out/rme_cluster/ir
    set file [open $out/rme_cluster/ir/$rail.voltage.csv w]
    puts $file "Instance,Terminal,Layer,X location,Y location,Voltage"
    lassign $partition_drop($rail) base peak
    for {set x 1.0} {$x < $width} {set x [expr {$x + 2.0}]} {
      for {set y 1.0} {$y < $height} {set y [expr {$y + 2.0}]} {
        set drop [drop_at $x $y $base $peak 30.0 100.0]
        puts $file [format "cell_%d_%d,%s,M1,%.4f,%.4f,%.6f" [expr {int($x)}] [expr {int($y)}] $rail $x $y [volts $rail $drop]]
      }
    }
    close $file

    # Top: five nodes on each copy's pins, spine cells on a 4 um grid with a
    # hot spot at the die center
    file mkdir $out/rme_top/ir
    set file [open $out/rme_top/ir/$rail.voltage.csv w]
    puts $file "Instance,Terminal,Layer,X location,Y location,Voltage"
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "rme_cluster"} {
        continue
      }
      set box [$inst getBBox]
      set name [$inst getName]
      lappend boxes [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
                          [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
      foreach {fx fy} {0.5 0.5 0.1 0.1 0.9 0.1 0.1 0.9 0.9 0.9} {
        set x [expr {([$box xMin] + $fx * [$box getDX]) / $um}]
        set y [expr {([$box yMin] + $fy * [$box getDY]) / $um}]
        set drop [expr {$pin_drop($rail,$name) * (0.9 + 0.1 * $fx)}]
        puts $file [format "%s,%s,M6,%.4f,%.4f,%.6f" $name $rail $x $y [volts $rail $drop]]
      }
    }
    lassign $top_drop($rail) base peak
    for {set x 2.0} {$x < $die_x} {set x [expr {$x + 4.0}]} {
      for {set y 2.0} {$y < $die_y} {set y [expr {$y + 4.0}]} {
        set inside 0
        foreach box $boxes {
          lassign $box x_min y_min x_max y_max
          if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            set inside 1
          }
        }
        if {!$inside} {
          set drop [drop_at $x $y $base $peak [expr {$die_x / 2}] [expr {$die_y / 2}]]
          puts $file [format "spine_%d_%d,%s,M1,%.4f,%.4f,%.6f" [expr {int($x)}] [expr {int($y)}] $rail $x $y [volts $rail $drop]]
        }
      }
    }
    close $file
  }

  # Power tables with no cell, so that no tile draws cell power
  foreach level {rme_cluster rme_top} {
    file mkdir $out/$level/power
    set file [open $out/$level/power/instances.tsv w]
    puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    close $file
  }
  puts "bad_inputs: wrote $out/rme_cluster/ir and $out/rme_top/ir (hot spot at (30, 100) in each copy)"
  exit 0
}

puts "bad_inputs: FAIL unknown BAD_KIND $kind"
exit 1
