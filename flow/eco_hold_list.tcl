# -----------------------------------------------------------------------------
# eco_hold_list.tcl : hold endpoints of the routed database, for eco.tcl
# -----------------------------------------------------------------------------

# The routed database is extracted here, in a session of its own, because
# a database written after extraction loses the router's patches. The scan
# inputs (SI) whose hold slack lies below the margin at any loaded corner
# are written, one pin a line as its instance, terminal and slack in ps, to
# 5_3_eco_hold.txt, which eco.tcl reads.
# Other endpoints are left to the earlier stages' repair, which weighs
# their setup.

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/5_2_route.odb
source $::env(PROJECT_DIR)/flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The extracted wires are written and read back for each corner: timing
# right after extract_parasitics in the same session leaves them out.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_hold.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/5_3_eco_hold.spef
}

# A margin of 8 ps. The flow's extraction, one rule set for every corner,
# read 3 scan inputs of partition run 6 above 5 ps that sign-off, with its own
# parasitics for each corner, put 0.25 ps below zero at FF. At 12 ps the
# list held 1,904 pins in partition run 7, against 598 at 8 ps.
# ECO_HOLD_MARGIN replaces it for a level.
set margin 8.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set margin $::env(ECO_HOLD_MARGIN)
}
set keys  {}
set lines {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $margin -sort_by_slack] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![string match */SI $name]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set pin_key "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  if {[lsearch -exact $keys $pin_key] < 0} {
    set slack [get_property $path slack]
    lappend keys $pin_key
    lappend lines [format "%s %.1f" $pin_key $slack]
    puts [format "eco_hold_list: %s %.1f ps" $name $slack]
  }
}
set file [open $build/5_3_eco_hold.txt w]
foreach line $lines {
  puts $file $line
}
close $file
puts "eco_hold_list: [llength $lines] scan inputs below $margin ps of hold slack"
