# -----------------------------------------------------------------------------
# rme_top.pdn.tcl : top power grid on M8 and M9 with bump points
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set um    [expr {double([$block getDbUnitsPerMicron])}]

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Top grid
# =============================================================================

# M8 and M9 carry no signals, and give 28% of their width to each rail:
# 2 um straps (the layers' widest) at a 7.2 um pitch, so that two or three
# straps of a rail lie under each 16 um bump. With 1.6 um straps at 14.4 um,
# one strap took a bump's whole current, and sign-off read 3.75% of drop at
# the partitions (top run 5). M6 and M8 both run east to west, so sparse M7
# straps (about 5% a rail) join the partitions' M6 pins and the spine's M6
# straps to M8, and leave the rest of M7 to signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.6   -pitch 7.2  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.6   -pitch 7.2  -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Local repair
# =============================================================================

# The base grid alone dropped 2.7% in the spine, where the rows lie farthest
# from the bumps of one rail and the SRAM halos cut the rows short (with the
# earlier M8 and M9 straps). Extra M7 and M5 straps go over the spine and the
# channels only, and the M6 band over the partitions' SRAM walls gets none.
set spine_low    [expr {[[[$block findInst u_cluster_0] getBBox] xMax] / $um}]
set spine_high   [expr {[[[$block findInst u_cluster_1] getBBox] xMin] / $um}]
set die_east     [expr {[$die xMax] / $um}]

# Each strip of rows beside the SRAM column had one M7 strap a rail. An
# extra set of pairs halfway between the base straps (power at 6.4 um plus
# whole pitches) halves that step over the spine. The ground strap of its
# last pair falls on the east partition's edge, where it joins the
# partition's M6 pins.
set m7_pitch  10.8
set m7_width  0.544
set m7_center 9.1
set m7_first  [expr {$m7_center + $m7_pitch * ceil(($spine_low + $m7_width / 2 - $m7_center) / $m7_pitch)}]
set m7_count  [expr {int(floor(($spine_high - $m7_width / 2 - $m7_first) / $m7_pitch)) + 1}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_first -number_of_straps $m7_count -starts_with POWER
puts [format "pdn: %d M7 repair pairs from %.3f um" $m7_count $m7_first]

# About 1% of the spine's drop lay in its own path from M7 down to the M1
# rails, most of it between the M5 pairs, so M5 gets a second set at the
# half pitch. pdngen cuts it over the partitions and the SRAM halos, so it
# lands in the spine and the channels only.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0

# The channel rows run to the east die edge, 2.7 um past the last M5 pair.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$die_east - 0.6}] -number_of_straps 1

# =============================================================================
# Partition and SRAM grids
# =============================================================================

# The partitions bring their supply pins up on M6 straps, which the top's M7
# straps cross everywhere over the partition.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rme_cluster \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.200
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# =============================================================================
# Bumps
# =============================================================================

# Bumps stand on a 50 um pitch in a checkerboard of VDD and VSS. Each one is
# modelled by points on the M9 straps of its net under its 16 um pad, three
# along every strap, for the static drop analysis.
set pitch 50.0
set pad   16.0
set columns [expr {int(floor([$die dx] / $um / $pitch))}]
set rows    [expr {int(floor([$die dy] / $um / $pitch))}]
set x0 [expr {([$die dx] / $um - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {([$die dy] / $um - ($rows - 1) * $pitch) / 2.0}]

set points {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set bx [expr {$x0 + $i * $pitch}]
    set by [expr {$y0 + $j * $pitch}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set sx [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
        if {abs($sx - $bx) <= $pad / 2.0} {
          foreach dy {-6.0 0.0 6.0} {
            lappend points [list $net_name M9 $sx [expr {$by + $dy}]]
          }
        }
      }
    }
  }
}

set file [open $build/bumps.txt w]
foreach point $points {
  lassign $point net_name layer x y
  puts $file [format "%s %s %.3f %.3f" $net_name $layer $x $y]
}
close $file
puts "pdn: [llength $points] bump points on M9 for ${columns} x ${rows} bumps"

# =============================================================================
# Checks
# =============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
