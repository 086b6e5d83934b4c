# -----------------------------------------------------------------------------
# clock_tree.tcl : flat insertion delay and skew at SS
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/clock_tree.tcl

set insertion_max_ps 595.0
set skew_max_ps      100.0
set late_derate      1.05

# The flat design at SS: the top's routed netlist, every partition copy
# linked to the partition's netlist, and the slow parasitics of both.
set inputs {
  build/rme_top/6_final.odb
  build/rme_top/6_final.v
  build/rme_top/6_final_slow.spef
  build/rme_cluster/6_final.odb
  build/rme_cluster/6_final.v
  build/rme_cluster/6_final_slow.spef
  flow/rme_top.func.sdc
}
set missing 0
foreach path $inputs {
  if {![file exists $path]} {
    puts "clock_tree: FAIL no routed database: missing $path"
    incr missing
  }
}
if {$missing > 0} {
  exit 1
}

# =============================================================================
# Measurement
# =============================================================================

# Every flop and SRAM clock pin of the flat design, reached from the clk
# port with the late derate, is to be held to the insertion cap and the skew
# limit here, once clock-tree synthesis and routing exist.
puts [format "clock_tree: FAIL inputs present, but the measurement (%.0f ps cap, %.0f ps skew, derate %.2f) is not written yet" \
  $insertion_max_ps $skew_max_ps $late_derate]
exit 1
