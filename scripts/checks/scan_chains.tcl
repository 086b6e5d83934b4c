# -----------------------------------------------------------------------------
# scan_chains.tcl : trace scan chains and write the placed netlist
# -----------------------------------------------------------------------------

# Run from the project root:
#   openroad -no_init -exit scripts/checks/scan_chains.tcl
# with CHECK_DB and CHECK_OUT set, and for the top CHECK_BLOCK_CHAINS set to
# the chains file of the partition.

set failures 0
proc fail {message} {
  global failures
  puts "scan_chains: FAIL $message"
  incr failures
}

set out $::env(CHECK_OUT)
file mkdir $out
if {![file exists $::env(CHECK_DB)]} {
  puts "scan_chains: FAIL no placed database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "scan_chains: read $::env(CHECK_DB) ([$block getName])"

# =============================================================================
# Chains of hardened blocks
# =============================================================================

# A partition's chain k is entered at its pin test_si[k] and left at
# test_so[k], with the length and inversion count traced at its own level.
set block_chains [dict create]
if {[info exists ::env(CHECK_BLOCK_CHAINS)] && $::env(CHECK_BLOCK_CHAINS) ne ""} {
  lassign [split $::env(CHECK_BLOCK_CHAINS) =] block_master block_file
  if {![file exists $block_file]} {
    puts "scan_chains: FAIL no chains file $block_file for $block_master"
    exit 1
  }
  set handle [open $block_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) length (\d+) parity (\d)} $line -> k length parity]} {
      dict set block_chains $block_master $k [list $length $parity]
    }
  }
  close $handle
  if {![dict exists $block_chains $block_master]} {
    puts "scan_chains: FAIL no chain in $block_file"
    exit 1
  }
  puts "scan_chains: [dict size [dict get $block_chains $block_master]] chains of $block_master from $block_file"
}

# =============================================================================
# Tracing
# =============================================================================

set buffer_pattern   {^(BUFx|HB[0-9]x)}
set inverter_pattern {^(INVx|CKINVDCx)}

# Sinks of a net that continue a chain, through buffers and inverters: a
# scan input, a hardened block's scan input, or a scan output port. Each is
# returned with the inversions passed on the way.
proc chain_sinks {net} {
  global buffer_pattern inverter_pattern
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match test_so* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[[$inst getMaster] isBlock] && [string match test_si* $pin]} {
        lappend found [list block $iterm $parity]
      } elseif {[regexp $buffer_pattern $master] || [regexp $inverter_pattern $master]} {
        set step [regexp $inverter_pattern $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {($parity + $step) % 2}]]
          }
        }
      }
    }
  }
  return $found
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^test_si\[(\d+)\]$} [$bterm getName] -> k]} {
    lappend ports $k
  }
}
set ports [lsort -integer $ports]
if {[llength $ports] == 0} {
  puts "scan_chains: FAIL no test_si ports"
  exit 1
}

set on_chain [dict create]
set report [open $out/chains.txt w]
set memh   [open $out/chains.memh w]
set order  [open $out/chains_order.txt w]
foreach k $ports {
  set net    [[$block findBTerm "test_si\[$k\]"] getNet]
  set length 0
  set parity 0
  set flops  0
  set blocks {}
  set ended  ""
  while {$ended eq ""} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set ended "broken"
      fail "chain $k has [llength $sinks] continuations after $length flops (net [$net getName])"
      break
    }
    lassign [lindex $sinks 0] kind object step
    set parity [expr {($parity + $step) % 2}]
    switch $kind {
      port {
        if {[$object getName] ne "test_so\[$k\]"} {
          fail "chain $k ends at [$object getName]"
        }
        set ended "port"
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          set ended "loop"
          fail "chain $k passes $name twice"
          break
        }
        dict set on_chain $name $k
        puts $order "$k $length $name"
        incr length
        incr flops
        set parity [expr {($parity + 1) % 2}]
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst   [$object getInst]
        set master [[$inst getMaster] getName]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> j
        if {![dict exists $block_chains $master $j]} {
          set ended "unknown block"
          fail "chain $k enters [$inst getName] ($master) with no traced chain $j"
          break
        }
        lassign [dict get $block_chains $master $j] block_length block_parity
        incr length $block_length
        set parity [expr {($parity + $block_parity) % 2}]
        lappend blocks "[$inst getName]:$j"
        set net [[$inst findITerm "test_so\[$j\]"] getNet]
      }
    }
  }
  set line [format "chain %d length %d parity %d flops %d blocks {%s} end %s" \
    $k $length $parity $flops [join $blocks " "] $ended]
  puts "scan_chains: $line"
  puts $report $line
  puts $memh [format "%08x\n%08x" $length $parity]
}
close $report
close $memh
close $order

# =============================================================================
# Flops off the chains
# =============================================================================

# Every flop of this level is a scan flop on exactly one chain.
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fail "flop [$inst getName] is on no chain"
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    incr plain_flops
    fail "[$inst getName] ($master) is not a scan flop"
  }
}
puts "scan_chains: [dict size $on_chain] of $scan_flops scan flops on [llength $ports] chains, $plain_flops other storage cells"

# A net that keeps a port's name without being on the port becomes that
# port in a written netlist, with a second driver.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    fail "net [$net getName] is not on port [$bterm getName] but has its name, so the written netlist drives the port twice"
  }
}

write_verilog $out/netlist.v
puts "scan_chains: wrote $out/netlist.v"

if {$failures > 0} {
  puts "scan_chains: $failures failures"
  exit 1
}
exit 0
