# -----------------------------------------------------------------------------
# rme_top.floorplan.tcl : partitions around the spine, SRAMs and ports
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
foreach macro {fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(BLOCK_VIEWS)/rme_cluster.lef
source $::env(PROJECT_DIR)/flow/libraries.tcl

read_verilog $build/1_synth.v
link_design rme_top
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

# =============================================================================
# Die size
# =============================================================================

# Two partitions side by side around the spine, and two above each other
# across the channel that carries the ingress and report buses. The channel
# is 44 rows (11.88 um), the widest within the 12 um limit, which also puts
# the M4 pins of the mirrored copies on M4 tracks.
# The spine is 69.12 um wide, a whole number of sites, of M5 and of M7
# tracks. The plan's 42 um spine was sized for about 12,000 cells of the
# top's own; with about 40,000 (9,900 flops) its global route overflowed by
# 87,000 edges, most on M2 and M3 beside the context-store SRAMs (top run 4).
set partition [$db findMaster rme_cluster]
set partition_width  [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set spine   69.12
set channel 11.88
set width   [expr {2 * $partition_width + $spine}]
set height  [expr {2 * $partition_height + $channel}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" \
  $width $height $partition_width $partition_height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# =============================================================================
# Partitions
# =============================================================================

# Each copy is mirrored so that its pin edge faces the spine, and lane 0 of
# each sits in the half nearer the die center.
set east  [expr {$partition_width + $spine}]
set north [expr {$partition_height + $channel}]
set partitions [list \
  u_cluster_0 0     0      R0   \
  u_cluster_1 $east 0      MY   \
  u_cluster_2 0     $north MX   \
  u_cluster_3 $east $north R180]
foreach {name x y orient} $partitions {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# =============================================================================
# Spine SRAMs
# =============================================================================

# The report queue stands at the die center with its pins toward the east
# ports. The two context-store SRAMs stand north and south of the dispatcher,
# with their pins toward the west half of the spine.
set sram_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($dbu)}]
set sram_x     [snap [expr {$partition_width + ($spine - $sram_width) / 2.0}] 0.432]
set center     [expr {$height / 2.0}]
set queue_height [expr {[[$db findMaster fakeram7_128x64] getHeight] / double($dbu)}]
set store_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set srams [list \
  u_context_store/u_store_hi/u_sram $sram_x [snap [expr {$center + 22.0}] 2.16]                 R0 \
  u_report_queue/u_queue/u_sram     $sram_x [snap [expr {$center - $queue_height / 2.0}] 2.16] MY \
  u_context_store/u_store_lo/u_sram $sram_x [snap [expr {$center - 22.0 - $store_height}] 2.16] R0]
foreach {name x y orient} $srams {
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: macro $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: macro [$inst getName] has no place"
  }
}

# =============================================================================
# Rows
# =============================================================================

# Rows remain in the spine and the channels. The first and last rows are left
# out, so that no supply rail lies on the die edge.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
set die_top [expr {round($height * $dbu)}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y == 0 || $y + [[$row getSite] getHeight] >= $die_top} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# =============================================================================
# Pins
# =============================================================================

# The ingress stream enters on the west edge and the reports leave on the
# east edge, both within the channel between the partitions, because the
# partitions block M1 to M6 everywhere else on those edges. APB, clocks,
# resets and test pins are on the south edge under the spine.
set channel_low  [expr {$partition_height + 1.0}]
set channel_high [expr {$partition_height + $channel - 1.0}]
set spine_low    [expr {$partition_width + 1.0}]
set spine_high   [expr {$partition_width + $spine - 1.0}]

set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$channel_low-$channel_high
set_io_pin_constraint -pin_names [get_ports {apb_* clk rst_n pclk presetn test_*}] \
  -region bottom:$spine_low-$spine_high

# The west and east pins are on M4 alone, one track apart (159 ingress
# pins on 205 tracks of the channel). On M6 they met the top's M6 supply
# straps, which run to the die edges: top run 5 ended its detailed route
# with 33 violations there, 22 of them shorts.
place_pins -hor_layers {M4} -ver_layers {M5 M7} -corner_avoidance 1 -min_distance 1 \
  -min_distance_in_tracks -exclude top:*

# =============================================================================
# Database
# =============================================================================

report_design_area
write_db $build/2_floorplan.odb
