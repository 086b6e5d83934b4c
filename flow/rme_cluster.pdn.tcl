# -----------------------------------------------------------------------------
# rme_cluster.pdn.tcl : partition power grid ending in M6 pins
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/2_floorplan.odb

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard-cell grid
# =============================================================================

# The M6 straps are the partition's supply pins, which the top reaches from
# M7 and above. Over the SRAM wall they keep this pitch, so that the outer
# columns' signals find M6 tracks across the inner columns.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# SRAM grid
# =============================================================================

# The macros' supply pins are M4 bars across their width. Denser M5 straps
# over each macro carry its read current up to the M6 pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.200
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The SRAM straps of the macros on the south edge end on the die boundary, and
# pdngen makes pins of their ends. The pins are rebuilt from the M6 straps
# alone, which are the partition's supply pins.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M6"} {
          lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
  }
}

# =============================================================================
# Checks
# =============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
