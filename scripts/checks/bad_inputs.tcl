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

puts "bad_inputs: FAIL unknown BAD_KIND $kind"
exit 1
