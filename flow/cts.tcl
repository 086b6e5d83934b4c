# -----------------------------------------------------------------------------
# cts.tcl : clock tree, SRAM clock pins and repair
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

# The views are read ahead of the database, or the tree builder finds no
# layout for the cells it picks as dummy loads (CTS-0118).
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $build/4_place.odb
cell_choice
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
file mkdir $build/reports

# Leaf balancing, and the placement of new clock buffers
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers that feed them. Their clock pins are taken off the
# clock net here and joined to the nearest leaf of the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins set aside"

# The top's register tree and partition feeds (top_clock.tcl)
if {[info exists ::env(TOP_CLOCK)]} {
  source $::env(PROJECT_DIR)/flow/top_clock.tcl
  top_clock_before_tree $block
}

# =============================================================================
# Clock tree
# =============================================================================

# The platform's clock wire estimate is far above the M5 that the tree
# mostly uses.
set_wire_rc -clock -layer M5

# The tree is LVT, with SLVT barred while it is built. It has no dummy
# loads, because the builder finds no layout for the inverters it picks for
# them (CTS-0118) when the views are read after the database.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load
unset_dont_use $slvt
set_dont_use $dont_use_cells

# =============================================================================
# SRAM clocks on the register tree
# =============================================================================

# Leaves are the clock buffers whose nets reach flip-flops, found by walking
# the tree down from the SRAM's own clock net through buffers alone, so that
# no SRAM lands behind a clock gate.
proc leaf_drivers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach sink [$current getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          foreach load [$output getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
              lappend leaves $inst
              break
            }
          }
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net three levels ahead of the nearest leaf, so that it is clocked a little
# ahead of the registers that feed it, whose paths must cover its 50 ps hold
# time. Hanging it on the leaf net itself put it 60 ps late, from up to
# 70 um of wire, and that took thousands of hold buffers. One level ahead
# still left it 40 ps late, and its 645 inputs took most of the hold repair.
# In the top, whose branches hold the builder's delay buffers, three levels
# put the SRAMs 106 ps ahead of their registers in a trial and two still
# 81 ps, which cost the dispatcher's path into the context store 55 ps of
# setup; there the leaf's own input net is taken (SRAM_CLOCK_LEVELS = 0).
set sram_levels 2
if {[info exists ::env(SRAM_CLOCK_LEVELS)]} {
  set sram_levels $::env(SRAM_CLOCK_LEVELS)
}
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm old_net
  set leaves [leaf_drivers $old_net]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer for [[$iterm getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_levels} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clk_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [nearest_site $block $pin_x $pin_y] site_x site_y
  $buffer setLocation $site_x $site_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside it, from %s, ahead of %s (%.1f um away)" \
    [[$iterm getInst] getName] [$buffer getName] [$parent getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}

# =============================================================================
# Repair
# =============================================================================

# Port budgets follow the tree, so the constraints are read again now that it
# is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Leaves are evened out once the tree's wires are repaired. SRAM leaves
# aim at the flops' target itself: partition run 8 aimed them 20 ps ahead,
# and routed they came about 40 ps ahead (228.5 to 258.0 ps against flops at
# 252.7 to 292.3 ps), since their placement estimate is about 20 ps slower
# than the flops'. The partition's SRAM inputs kept 65.8 ps of hold slack
# there, without derates.
set sram_lead 0.0
if {[info exists ::env(TOP_CLOCK)]} {
  top_clock_after_tree $block
} else {
  clock_balance $block 0 $sram_lead 5.0
}
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency > $build/reports/4_cts_latency.rpt

# SLVT is kept for the setup repair of the paths that LVT cannot close.
# Hold repair leaves a margin of 5 ps for the flat design, where hold inside
# a block read 4 to 6 ps worse than alone. It may use the HB delay cells,
# which the ban on fractional drives would bar; with buffers alone it took
# 4,186 cells against 2,433. The top caps the hold cells at a share of its
# instances (HOLD_BUFFER_PERCENT), because its spine overflowed in detailed
# placement (DPL-0036) with 9,288 of them.
# The top skips it (SKIP_SETUP_REPAIR), since its worst misses are clock
# gating checks behind a skewed tree, on which repair ran for over half an
# hour without a step.
if {![info exists ::env(SKIP_SETUP_REPAIR)]} {
  set_dont_use $slvt
  repair_timing -setup -skip_vt_swap -repair_tns 100
  unset_dont_use $slvt
  set_dont_use $dont_use_cells
  repair_timing -setup -repair_tns 100
}
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
set hold_limit {}
if {[info exists ::env(HOLD_BUFFER_PERCENT)]} {
  set hold_limit [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
}
# With a cap, repair stops with RSZ-0060 once it is reached, and the hold
# cells placed until then are kept.
# The top keeps setup while it repairs hold (HOLD_KEEP_SETUP): there,
# three HB4 cells landed on the dispatcher's path into a context-store
# SRAM's write data, which has short paths too, and took it from met to
# -153 ps (top run 5).
set hold_setup -allow_setup_violations
if {[info exists ::env(HOLD_KEEP_SETUP)]} {
  set hold_setup {}
}
if {[catch {repair_timing -hold -hold_margin 5 {*}$hold_setup {*}$hold_limit} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "cts: hold repair stopped at its cap: $message"
}
set_dont_use $delay_cells

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# Clock cells stay where they are from here on. Moved by the legalizer of
# later repairs, they shifted the tree's arrivals, and a top trial lost
# 36 ps of hold after its incremental global route (-59.7 against -23.5 ps
# with the cells held).
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
}
puts "cts: $held clock cells held in place"

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts_electrical.rpt

write_db $build/4_cts.odb
