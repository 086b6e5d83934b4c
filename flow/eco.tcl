# -----------------------------------------------------------------------------
# eco.tcl : hold repair on the routed database with extracted wires
# -----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $build/5_2_route.odb
cell_choice
set block [ord::get_db_block]
file mkdir $build/reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

puts "eco: before"
report_worst_slack -max
report_worst_slack -min

# The top passes its routed database on unchanged (ECO_SKIP) in this pass,
# because its hold misses outnumber what a delay cell a pin can mend.
if {[info exists ::env(ECO_SKIP)]} {
  puts "eco: skipped, the routed database is passed on unchanged"
  write_db $build/5_3_eco.odb
  exit
}

# =============================================================================
# Supply straps at the signal pins
# =============================================================================

# The M6 straps run to the die edge, and a signal pin placed on M6 at the
# edge can lie on one, which shorts it to the supply. Such a strap end is
# cut back to 0.5 um short of the pin. The straps stay the level's supply
# pins further in.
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
            odb::dbSBox_create $swire $layer $x_min [$box yMin] $x_max [$box yMax] [$box getWireShapeType]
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
              odb::dbBox_create $supply_pin $layer $x_min [$box yMin] $x_max [$box yMax]
              odb::dbBox_destroy $box
            }
          }
        }
      }
    }
  }
}
puts "eco: $cut_straps supply straps cut back at signal pins"

# =============================================================================
# Repair
# =============================================================================

# Every net whose pins change loses its wires before the incremental route.
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -start_incremental

# Each endpoint that misses hold by the extracted wires gets a delay cell on
# its own load pin. repair_timing was tried first, but it times on its own
# wire estimates, by which these endpoints passed, and it left them all.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max 2] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend endpoints [get_full_name $pin]
  }
}
set index 0
foreach pin_name [lsort -unique $endpoints] {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin_name] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
puts "eco: $index delay cells on single load pins"
set_dont_use $delay_cells
detailed_placement

set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -allow_congestion

set_routing_layers -signal M2-$::env(ROUTING_TOP) -clock M2-$::env(ROUTING_TOP)
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

write_db $build/5_3_eco.odb
