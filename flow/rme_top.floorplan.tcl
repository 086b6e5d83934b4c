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
# Clock nets stay on M4 to M7, near the M5 wires that the tree is built
# for. On M2 to M7 the global route put two thirds of their length on M2
# and M3, the registers' clocks came out about 150 ps later than the tree
# had them (576 to 690 ps at SS), and the incremental route after repair
# did not end (top run 6, and a trial of top run 7).
set_routing_layers -signal M2-M7 -clock M4-M7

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

# The channels' rows stop short of the die edges. In top run 6 the placer
# pulled the ingress's port registers onto the pins, and the repair's
# buffers and hold cells stacked up beside them, so that the channel's
# mouth overflowed at global route (257 edges at x 7 to 9 um). The mouth
# now carries only the pins' own wires, and the port registers stand just
# inside it.
set mouth      15.12
set channel_y0 [expr {round($partition_height * $dbu)}]
set channel_y1 [expr {round(($partition_height + $channel) * $dbu)}]
set mouth_x0   [expr {round($mouth * $dbu)}]
set mouth_x1   [expr {round(($width - $mouth) * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_y0 || [$box yMax] > $channel_y1} {
    continue
  }
  if {[$box xMin] >= $mouth_x0 && [$box xMax] <= $mouth_x1} {
    continue
  }
  set site   [$row getSite]
  set step   [$row getSpacing]
  set name   [$row getName]
  set orient [$row getOrient]
  set x0 [expr {max([$box xMin], $mouth_x0)}]
  set x1 [expr {min([$box xMax], $mouth_x1)}]
  set x0 [expr {$x0 + ($step - ($x0 - [$box xMin]) % $step) % $step}]
  set y  [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  incr cut
  if {$x1 - $x0 >= $step} {
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL [expr {($x1 - $x0) / $step}] $step
  }
}
puts "floorplan: $cut channel rows cut back from the die edges"

# The rows stop 4 um short of each inner partition corner, where the
# channel meets the spine. Nets between the dispatcher's cells in the
# channel and in the spine cut across the corner, and with cells standing
# at it too, the first global route of the one build (from synthesis)
# ended with 12 nets across a partition's blocked corner gcell and 33
# edges of overflow after 50 extra iterations (GRT-0116).
set reach [expr {round(4.0 * $dbu)}]
set corners {}
foreach x [list $partition_width [expr {$partition_width + $spine}]] {
  foreach y [list $partition_height [expr {$partition_height + $channel}]] {
    lappend corners [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}
set cut 0
foreach {cx cy} $corners {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cy - $reach || [$box yMin] >= $cy + $reach ||
        [$box xMax] <= $cx - $reach || [$box xMin] >= $cx + $reach} {
      continue
    }
    set site   [$row getSite]
    set step   [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    set x0     [$box xMin]
    set x1     [$box xMax]
    set y      [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    incr cut
    set left [expr {($cx - $reach - $x0) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left $step
    }
    set start [expr {$x0 + (($cx + $reach - $x0 + $step - 1) / $step) * $step}]
    if {$x1 - $start >= $step} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL [expr {($x1 - $start) / $step}] $step
    }
  }
}
puts "floorplan: $cut rows cut back from the inner partition corners"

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
