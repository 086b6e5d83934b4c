# -----------------------------------------------------------------------------
# ir_combined.tcl : partition and top static IR drop added
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/ir_combined.tcl

set limit_pct   3.0
set power_scale 1.25
set rails       {VDD VSS}

# Static drop scales with current, so each level's drop at the virus power,
# as the sign-off run writes it per node, is scaled by 1.25. A partition
# cell then sees its own drop plus the top's drop at the partition's supply
# pins of its copy.
set inputs {build/rme_top/6_final.odb build/rme_cluster/6_final.odb}
foreach level {rme_top rme_cluster} {
  foreach rail $rails {
    lappend inputs build/signoff/$level/ir/$rail.voltage.csv
  }
}
set missing 0
foreach path $inputs {
  if {![file exists $path]} {
    puts "ir_combined: FAIL no routed database or IR run: missing $path"
    incr missing
  }
}
if {$missing > 0} {
  exit 1
}

# =============================================================================
# Measurement
# =============================================================================

foreach rail $rails {
  puts [format "ir_combined: FAIL %s: inputs present, but the sum at %.2f times the power against %.0f%% is not written yet" \
    $rail $power_scale $limit_pct]
}
exit 1
