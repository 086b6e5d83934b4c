# -----------------------------------------------------------------------------
# eco.tcl : fixes on the routed database before fill
# -----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# No extraction runs here, since it drops the router's patches from the
# database that is written below.
read_db $build/5_2_route.odb
set block [ord::get_db_block]

# =============================================================================
# Supply straps at the signal pins
# =============================================================================

# The M6 straps run to the die edge, and a signal pin placed on M6 at the
# edge can lie on one, which shorts it to the supply. Such a strap end is
# cut back to 0.5 um short of the pin. The straps stay the level's supply
# pins further in. A piece of strap that would end up empty is removed.
set cut_straps 0
set keep_out [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
              continue
            }
            if {[$box yMax] <= [$pin_box yMin] || [$box yMin] >= [$pin_box yMax] ||
                [$box xMax] <= [$pin_box xMin] || [$box xMin] >= [$pin_box xMax]} {
              continue
            }
            set x_min [$box xMin]
            set x_max [$box xMax]
            if {[$pin_box xMin] - [$box xMin] > [$box xMax] - [$pin_box xMax]} {
              set x_max [expr {[$pin_box xMin] - $keep_out}]
            } else {
              set x_min [expr {[$pin_box xMax] + $keep_out}]
            }
            if {$x_max > $x_min} {
              odb::dbSBox_create $swire $layer $x_min [$box yMin] $x_max [$box yMax] [$box getWireShapeType]
            }
            odb::dbSBox_destroy $box
            incr cut_straps
            puts "eco: $supply strap on [$layer getName] cut back at pin [$bterm getName]"
          }
        }
        foreach supply_bterm [$net getBTerms] {
          foreach supply_pin [$supply_bterm getBPins] {
            foreach box [$supply_pin getBoxes] {
              if {[$box getTechLayer] ne $layer ||
                  [$box yMax] <= [$pin_box yMin] || [$box yMin] >= [$pin_box yMax] ||
                  [$box xMax] <= [$pin_box xMin] || [$box xMin] >= [$pin_box xMax]} {
                continue
              }
              set x_min [$box xMin]
              set x_max [$box xMax]
              if {[$pin_box xMin] - [$box xMin] > [$box xMax] - [$pin_box xMax]} {
                set x_max [expr {[$pin_box xMin] - $keep_out}]
              } else {
                set x_min [expr {[$pin_box xMax] + $keep_out}]
              }
              if {$x_max > $x_min} {
                odb::dbBox_create $supply_pin $layer $x_min [$box yMin] $x_max [$box yMax]
              }
              odb::dbBox_destroy $box
            }
          }
        }
      }
    }
  }
}
puts "eco: $cut_straps supply straps cut back at signal pins"

# The signal nets of every cell in the same or a next row that comes
# within reach of one of the named cells, clock nets and nets of more than
# 24 pins left out
proc nets_near_cells {block names reach height} {
  set spans [dict create]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    dict lappend spans [expr {[$box yMin] / $height}] \
      [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set row  [expr {[$box yMin] / $height}]
    set near 0
    foreach next [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $spans $next]} {
        continue
      }
      foreach span [dict get $spans $next] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 24} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# =============================================================================
# Scan hold
# =============================================================================

# eco_hold_list.tcl, in a session of its own with extracted wires, lists the
# scan-input pins (SI) whose hold slack is below 8 ps, with the slack.
# Partition run 6 left hold misses of up to 6 ps at FF on such pins in
# sign-off, in func and shift: from test_si, whose budget is the flops' mean
# clock arrival while the first flops of the chains are clocked up to 32 ps
# after it, and between scan neighbours. The top's missed by up to 28 ps
# (top run 5). Delay cells go ahead of each listed pin, beside it, enough of
# them to reach the margin at their FF delays into a light load (HB2 15 ps,
# HB3 21 ps, HB4 28 ps). Only the nets that changed are routed again. Scan
# paths have the whole shift period for setup. (An earlier pass put delay
# cells on hold endpoints of every kind and its incremental detailed route
# crashed, checkConnectivity on cfg_data[15].)
set margin 8.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set margin $::env(ECO_HOLD_MARGIN)
}
set delay_masters {}
foreach {name delay} {HB2xp67_ASAP7_75t_L 15.0 HB3xp67_ASAP7_75t_L 21.0 HB4xp67_ASAP7_75t_L 28.0} {
  lappend delay_masters [list [[ord::get_db] findMaster $name] $delay]
}
set touched {}
set cells 0
set index 0
set list_file $build/5_3_eco_hold.txt
if {![file exists $list_file]} {
  error "eco: no hold list $list_file"
}
set file [open $list_file]
set pins [split [string trim [read $file]] "\n"]
close $file
foreach line $pins {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] inst_name term_name slack
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"
      || ![string is double -strict $slack]} {
    error "eco: no pin or slack in '$line'"
  }
  lassign [$iterm getAvgXY] -> pin_x pin_y
  lappend touched [$iterm getNet]
  set needed [expr {$margin - $slack}]
  while {$needed > 0.0} {
    set choice [lindex $delay_masters end]
    foreach master $delay_masters {
      if {[lindex $master 1] >= $needed} {
        set choice $master
        break
      }
    }
    lassign $choice delay_master delay
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $delay_master eco_scan_hold_$cells]
    set delayed [odb::dbNet_create $block eco_scan_hold_net_$cells]
    $iterm disconnect
    $iterm connect $delayed
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $cell setLocation $pin_x $pin_y
    $cell setPlacementStatus PLACED
    lappend touched $delayed
    set needed [expr {$needed - $delay}]
    incr cells
  }
  incr index
}
puts "eco: $cells delay cells ahead of $index scan inputs"

if {[llength $touched] > 0} {
  source $::env(PROJECT_DIR)/flow/libraries.tcl
  cell_choice
  set_routing_layers -signal M2-$::env(ROUTING_TOP) -clock M2-$::env(ROUTING_TOP)
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect

  # The cells that were there stay where they are; only the new ones move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_scan_hold_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A free site on each side of a new cell keeps its neighbours' pins
  # reachable. Without it the route of top run 7's ECO stopped with
  # DRT-1231 in its third pass; with it the same route ended clean.
  set new_cells {}
  foreach inst [$block getInsts] {
    if {[string match eco_scan_hold_* [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  set_placement_padding -instances $new_cells -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # A cell placed beside a pin can take that pin's access point, and the
  # router then stops with DRT-1231 on a net that was not touched
  # (partition run 7, 1,906 cells). The signal nets of every cell in the
  # same or a next row that comes within 1 um of a new cell are routed
  # again too. Clock nets keep their wires, and so do nets of more than 24
  # pins: with test_se among them, the first pass had 13,592 violations.
  set dbu    [$block getDbUnitsPerMicron]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set touched [concat $touched [nets_near_cells $block [lsort -unique $new_cells] [expr {round(1.0 * $dbu)}] $height]]
  set touched [lsort -unique $touched]
  puts "eco: [llength $touched] nets routed again"
  destroy_wires $touched

  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M6 0.15

  # Even so, partition run 9's route of 71 cells stopped with DRT-1231 on
  # the scan input of a flop beside a new cell, whose net had been routed
  # again. Where the router names such a pin, the new cells within 2 um of
  # its instance move away with 8 free sites on each side, the nets around
  # their old and new places lose their wires, and the route runs again, up
  # to three times.
  set log_file $build/5_3_eco.log
  for {set attempt 0} {1} {incr attempt} {
    pin_access
    global_route -verbose
    if {![catch {detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1} message]} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt >= 3} {
      error $message
    }
    set failed ""
    if {[file exists $log_file]} {
      set fh [open $log_file]
      set text [read $fh]
      close $fh
      foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set failed $pin
      }
    }
    # Without the pin's name in the log, every new cell moves.
    set moved {}
    set again {}
    set inst "NULL"
    if {$failed ne ""} {
      set inst [$block findInst [string range $failed 0 [expr {[string last / $failed] - 1}]]]
    }
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      set reach [expr {round(2.0 * $dbu)}]
      foreach name $new_cells {
        set cell_box [[$block findInst $name] getBBox]
        if {[$cell_box xMax] >= [$box xMin] - $reach && [$cell_box xMin] <= [$box xMax] + $reach &&
            [$cell_box yMax] >= [$box yMin] - $height && [$cell_box yMin] <= [$box yMax] + $height} {
          lappend moved $name
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend again [$iterm getNet]
        }
      }
    }
    if {[llength $moved] == 0} {
      set moved $new_cells
    }
    puts "eco: route attempt [expr {$attempt + 1}] stopped with DRT-1231 at '$failed'; [llength $moved] new cells move"
    set again [concat $again [nets_near_cells $block $moved [expr {round(1.0 * $dbu)}] $height]]
    set locked {}
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] eq "PLACED" && [lsearch -exact $moved [$other getName]] < 0} {
        $other setPlacementStatus LOCKED
        lappend locked $other
      }
    }
    set_placement_padding -instances $moved -left 8 -right 8
    detailed_placement
    foreach other $locked {
      $other setPlacementStatus PLACED
    }
    check_placement -verbose
    set again [concat $again [nets_near_cells $block $moved [expr {round(1.0 * $dbu)}] $height]]
    foreach name $moved {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend again [$iterm getNet]
        }
      }
    }
    destroy_wires [lsort -unique $again]
  }
}
write_db $build/5_3_eco.odb
