# -----------------------------------------------------------------------------
# slvt_share.tcl : SLVT share of instances per level and flat
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/slvt_share.tcl
# CHECK_CLUSTER_DB and CHECK_TOP_DB name the databases; by default the
# latest placed or routed one of each level is read.

set limit_pct 28.0
set failures  0
proc fail {message} {
  global failures
  puts "slvt_share: FAIL $message"
  incr failures
}

proc latest_db {level} {
  foreach stage {trim/6_final 6_final 5_route 4_cts 4_place} {
    if {[file exists build/$level/$stage.odb]} {
      return build/$level/$stage.odb
    }
  }
  return ""
}

# Taps and endcaps (CORE WELLTAP), fill and decap (CORE SPACER) have no
# logic function and are left out, and so are macros and partitions (BLOCK).
set excluded {CORE_WELLTAP CORE_SPACER BLOCK ENDCAP ENDCAP_PRE ENDCAP_POST}

proc count_level {level path} {
  global excluded
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  set left_out 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rme_cluster"} {
      incr copies
    }
    if {[lsearch -exact $excluded [$master getType]] >= 0} {
      incr left_out
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
  puts [format "slvt_share: %-11s %-30s %6d cells, %5d SLVT (%.2f%%), %d left out" \
    $level $path $cells $slvt $share $left_out]
  return [list $cells $slvt $copies]
}

set levels {}
foreach {level variable} {rme_cluster CHECK_CLUSTER_DB rme_top CHECK_TOP_DB} {
  set path [latest_db $level]
  if {[info exists ::env($variable)]} {
    set path $::env($variable)
  }
  if {$path eq "" || ![file exists $path]} {
    fail "$level: no placed or routed database"
    continue
  }
  dict set levels $level [count_level $level $path]
}

# =============================================================================
# Limits per level and over the flat design
# =============================================================================

dict for {level counts} $levels {
  lassign $counts cells slvt
  if {$cells == 0} {
    fail "$level: no cells counted"
  } elseif {100.0 * $slvt / $cells > $limit_pct} {
    fail [format "%s: %.2f%% SLVT, limit %.0f%%" $level [expr {100.0 * $slvt / $cells}] $limit_pct]
  }
}

if {[dict exists $levels rme_cluster] && [dict exists $levels rme_top]} {
  lassign [dict get $levels rme_cluster] cluster_cells cluster_slvt
  lassign [dict get $levels rme_top] top_cells top_slvt copies
  if {$copies != 4} {
    fail "rme_top holds $copies copies of rme_cluster, expected 4"
  }
  set cells [expr {$copies * $cluster_cells + $top_cells}]
  set slvt  [expr {$copies * $cluster_slvt + $top_slvt}]
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
  puts [format "slvt_share: flat        %d partitions and the top's own   %6d cells, %5d SLVT (%.2f%%)" \
    $copies $cells $slvt $share]
  if {$share > $limit_pct} {
    fail [format "flat: %.2f%% SLVT, limit %.0f%%" $share $limit_pct]
  }
} else {
  fail "flat share needs both levels"
}

if {$failures > 0} {
  puts "slvt_share: FAIL $failures"
  exit 1
}
puts "slvt_share: PASS every level and the flat design within $limit_pct%"
exit 0
