# -----------------------------------------------------------------------------
# rme_cluster.floorplan.tcl : partition die, SRAM wall, rows and pins
# -----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# =============================================================================
# Design
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_verilog $build/1_synth.v
link_design rme_cluster
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macro origins lie on a 2.16 um grid in y, a whole number of rows and of M4
# tracks, so that every macro pin lies on an M4 track. In x the grid is
# 0.432 um, a whole number of sites and of M5 tracks.
proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# =============================================================================
# Die size
# =============================================================================

# The height makes the top near-square: two partitions side by side across
# the 42 um spine are as wide as two above each other across the 12 um
# channel are tall. It holds one 84 um and one 42 um macro in a column with
# room between them. The width gives the starting utilization of cells and
# macros over the die, with every flop counted at the size of the scan flop
# that replaces it.
set utilization 0.54
set height      162.00
set cell_area   0.0
set macro_area  0.0
set flops       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width [snap [expr {($cell_area + $macro_area) / ($utilization * $height)}] 0.432]
puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" \
  $cell_area $flops $macro_area]
puts [format "floorplan: die %.3f x %.3f um at %.0f%% utilization" $width $height [expr {$utilization * 100}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# =============================================================================
# SRAM wall
# =============================================================================

# Three columns stand along the west edge, away from the spine, with the
# opcode tables nearest the logic. Every macro is mirrored (MY) so that its
# pin edge faces east, toward the logic, across a pin channel of 4 um. The
# outer column holds the two byte-class tables side by side, the western one
# with its own pin channel between them.
set channel 4.0
set column_width [expr {[[$db findMaster fakeram_256x64] getWidth] / double($dbu)}]
set class_width  [expr {[[$db findMaster fakeram7_256x32] getWidth] / double($dbu)}]

# Column east edges, from the outside in
set east(4) $class_width
set east(3) [snap [expr {$east(4) + $channel + $class_width}] 0.432]
set east(2) [snap [expr {$east(3) + $channel + $column_width}] 0.432]
set east(1) [snap [expr {$east(2) + $channel + $column_width}] 0.432]
set wall_edge [snap [expr {$east(1) + $channel}] 0.432]

# Lane 0 takes the north half, which is nearer the die center in every copy.
# Each macro is listed with its column and the y of its south edge (um).
# Column 4 is the western place of the outer column.
set wall {
  u_lane_0/u_opcode/u_sram 1 77.76
  u_lane_1/u_next/u_sram   1 0.00
  u_lane_0/u_next/u_sram   2 118.80
  u_lane_1/u_opcode/u_sram 2 0.00
  u_lane_0/u_opidx/u_sram  3 118.80
  u_lane_0/u_class/u_sram  3 71.28
  u_lane_1/u_opidx/u_sram  3 0.00
  u_lane_1/u_class/u_sram  4 47.52
}
foreach {name column y} $wall {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: macro $name not found"
  }
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$east($column) - $macro_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: macro [$inst getName] has no place in the wall"
  }
}

# =============================================================================
# Rows
# =============================================================================

# Rows cover the logic area only. No cell may stand in the pin channels or the
# gaps of the wall, because the outer columns' signals climb to M6 there.
# The east end keeps 1 um clear for the access to the pins, and the first and
# last rows are left out, so that no supply rail lies on the die edge.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_x      [expr {round($wall_edge * $dbu)}]
set row_end    [expr {round(($width - 1.0) * $dbu)}]
set sites      [expr {($row_end - $row_x) / $site_width}]
set die_top    [expr {round($height * $dbu)}]
foreach row [$block getRows] {
  set name   [$row getName]
  set y      [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$y > 0 && $y + $row_height < $die_top} {
    odb::dbRow_create $block $name $site $row_x $y $orient HORIZONTAL $sites $site_width
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# =============================================================================
# Pins
# =============================================================================

# Every signal pin is on the east edge, which faces the spine. Each lane's
# link pins lie beside its half of the partition, and the common pins between.
# All of them are on M4. On M6 they met the supply straps of that layer, and
# in the top's mirrored copies (MX, R180) their 64 nm tracks do not map onto
# the top's, while M4's 48 nm tracks do for a partition 162 um tall across an
# 11.88 um channel.
set middle [expr {$height / 2.0}]
set_io_pin_constraint -pin_names [get_ports {l0_*}] \
  -region right:[expr {$middle + 9.0}]-[expr {$height - 2.0}]
set_io_pin_constraint -pin_names [get_ports {l1_*}] \
  -region right:2.0-[expr {$middle - 9.0}]
set_io_pin_constraint -pin_names [get_ports {core_rst cluster_id* cfg_* test_*}] \
  -region right:[expr {$middle - 9.0}]-[expr {$middle + 9.0}]

# The clk pin lies 30 um from the middle, toward the partition's end at the
# channel in every copy. In the top, the northern copies' pins were about
# 260 um from the clk port on the south edge (top run 5: feeds of 305 to
# 319 ps against 225 ps); here they come 40 um nearer in the northern copies,
# while the southern copies' pins move 40 um further (still the nearer
# ones). Inside, the farthest flop is about 20 um further from the pin.
set_io_pin_constraint -pin_names [get_ports clk] \
  -region right:[expr {$middle + 30.0}]-[expr {$middle + 32.0}]

place_pins -hor_layers {M4} -ver_layers {M5} -corner_avoidance 2 -min_distance 2 \
  -min_distance_in_tracks -exclude top:* -exclude bottom:* -exclude left:*

# =============================================================================
# Database
# =============================================================================

report_design_area
write_db $build/2_floorplan.odb
