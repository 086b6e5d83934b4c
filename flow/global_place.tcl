# -----------------------------------------------------------------------------
# global_place.tcl : scan flops, global placement and scan chains
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/3_pdn.odb
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_sdc $::env(SDC_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Scan flops
# =============================================================================

# Synthesis maps every register to DFFHQN, which has no scan input. Each one
# is replaced by the SDFH of the same drive and name. Its scan enable goes to
# test_se, and its scan input stays open until the chains are stitched below.
set scan_enable [[$block findBTerm test_se] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced by SDFH"

# The scan outputs leave the RTL tied low. They are freed here and take the
# end of their chain after placement. The old net keeps the port's name, so
# it and the tie and buffer that drive it are removed, or the written
# netlist would give the port two drivers.
proc remove_unloaded {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

set chains [llength [get_ports test_so*]]
for {set k 0} {$k < $chains} {incr k} {
  set bterm [$block findBTerm "test_so\[$k\]"]
  set net [$bterm getNet]
  $bterm disconnect
  remove_unloaded $net
}

# =============================================================================
# Global placement
# =============================================================================

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Timing-driven mode took nine minutes of the ten here, for its virtual
# repairs, so placement is driven by routability alone and the repair after
# it closes timing.
global_placement -routability_driven -density 0.60

# =============================================================================
# Scan chains
# =============================================================================

# Chains take their flops in a snake through 2 um strips from south to
# north, so that every scan path joins near neighbours.
proc snake {flops} {
  set strip [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set order {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend order [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order [lsort -integer -index 2 $order]
  set order [lsort -integer -index 1 $order]
  return [lmap item $order {lindex $item 0}]
}

# A chain is a list of flops and of partitions, whose own chain k it passes.
proc stitch {k items} {
  set block    [ord::get_db_block]
  set previous [[$block findBTerm "test_si\[$k\]"] getNet]
  set flops    0
  foreach inst $items {
    if {[[$inst getMaster] isBlock]} {
      set scan_in [$inst findITerm "test_si\[$k\]"]
      $scan_in disconnect
      $scan_in connect $previous
      set scan_out [$inst findITerm "test_so\[$k\]"]
      if {[$scan_out getNet] eq "NULL"} {
        $scan_out connect [odb::dbNet_create $block "scan_[$inst getName]_$k"]
      }
      set previous [$scan_out getNet]
    } else {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr flops
    }
  }
  [$block findBTerm "test_so\[$k\]"] connect $previous
  puts "scan: chain $k holds $flops flops of this level and [expr {[llength $items] - $flops}] partitions"
}

# The clock port that drives a flop, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan: no clock port found for [$inst getName]"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set core_flops {}
set apb_flops  {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    if {[clock_root $inst] eq "pclk"} {
      lappend apb_flops $inst
    } else {
      lappend core_flops $inst
    }
  } elseif {[$master getName] eq "rme_cluster"} {
    lappend partitions $inst
  }
}
set core_flops [snake $core_flops]

if {[llength $partitions] == 0} {
  # Partition: eight chains of equal length, one band of rows each. The top
  # balances its own chains against the lengths written here.
  set per_chain [expr {int(ceil([llength $core_flops] / double($chains)))}]
  set file [open $build/scan_chains.txt w]
  for {set k 0} {$k < $chains} {incr k} {
    set flops [lrange $core_flops [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
    stitch $k $flops
    puts $file "$k [llength $flops]"
  }
  close $file
} else {
  # Top: chains 0 to 7 take some core flops and then chain k of every
  # partition, chain 8 the rest of the core flops and chain 9 the pclk
  # flops. The share of chains 0 to 7 evens out the lengths of chains 0 to 8.
  set through {}
  foreach name {u_cluster_0 u_cluster_2 u_cluster_3 u_cluster_1} {
    lappend through [$block findInst $name]
  }
  set file [open $::env(BLOCK_VIEWS)/scan_chains.txt]
  set partition_length [tcl::mathfunc::max {*}[lmap {k length} [read $file] {set length}]]
  close $file
  set share [expr {max(0, ([llength $core_flops] - 4 * $partition_length) / 9)}]
  for {set k 0} {$k < 8} {incr k} {
    stitch $k [concat [lrange $core_flops [expr {$k * $share}] [expr {($k + 1) * $share - 1}]] $through]
  }

  # A chain must not end on the first stage of a synchronizer, so the last
  # flop that is none moves to the chain's end. Two first stages can lie
  # last (top run 7, chain 9).
  foreach {k flops} [list 8 [lrange $core_flops [expr {8 * $share}] end] 9 [snake $apb_flops]] {
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [string match */stage_1* [[lindex $flops $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain $k holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    stitch $k $flops
  }
}

# Tie cells left without a load by the freed scan outputs
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level]} {
    set net [[$inst findITerm [string index $level 0]] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
    }
  }
}

write_db $build/4_1_global.odb
