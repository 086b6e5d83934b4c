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

# The top passes its routed database on unchanged (ECO_SKIP) in this pass.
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

# =============================================================================
# Repair
# =============================================================================

# Hold misses by the extracted wires were mended here with an HB1 delay cell
# on each endpoint's load pin, but the incremental detailed route then
# crashed (checkConnectivity break on cfg_data[15], then a segmentation
# fault). Sign-off's own timing found hold met at every corner on the same
# layout, so this pass makes no cell change, and the strap cuts above need
# no new wires.
write_db $build/5_3_eco.odb
