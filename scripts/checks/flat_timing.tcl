# -----------------------------------------------------------------------------
# flat_timing.tcl : top timed with every partition copy's parasitics
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/flat_timing.tcl

set modes   {func shift}
set corners {slow fast}

# Each mode at each corner needs both levels' routed netlists, each level's
# parasitics at that corner, and the top's constraints of that mode.
set inputs {build/rme_top/6_final.v build/rme_cluster/6_final.v}
foreach corner $corners {
  lappend inputs build/rme_top/6_final_$corner.spef build/rme_cluster/6_final_$corner.spef
}
foreach mode $modes {
  lappend inputs flow/rme_top.$mode.sdc
}
set missing 0
foreach path $inputs {
  if {![file exists $path]} {
    puts "flat_timing: FAIL no routed database: missing $path"
    incr missing
  }
}
if {$missing > 0} {
  exit 1
}

# =============================================================================
# Measurement
# =============================================================================

# One session per mode and corner, the partition's parasitics read once for
# each copy under its instance path, and setup and hold slack reported over
# the whole flat design.
foreach mode $modes {
  foreach corner $corners {
    puts "flat_timing: FAIL $mode $corner: inputs present, but the timing run is not written yet"
  }
}
exit 1
