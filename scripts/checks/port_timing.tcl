# -----------------------------------------------------------------------------
# port_timing.tcl : port timing of the top's Liberty against the flat layout
# -----------------------------------------------------------------------------

# Run from the project root:
#   sta -no_init -exit scripts/checks/port_timing.tcl
# on the views of build/handoff (CHECK_HANDOFF_DIR replaces it). Writes the table
# of the integration notes to build/port_timing/port_timing.rst.

source scripts/checks/flat_design.tcl

set views   [expr {[info exists ::env(CHECK_HANDOFF_DIR)] ? $::env(CHECK_HANDOFF_DIR) : "build/handoff"}]
set folder  build/port_timing
set corners {slow typical fast}
set failures 0
proc fail {message} {
  global failures
  puts "port_timing: FAIL $message"
  incr failures
}

# Port groups: name, clock, inputs, outputs
set groups {
  ingress   clk  {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tid[*] s_axis_tuser[*]} {s_axis_tready}
  reports   clk  {m_axis_tready} {m_axis_tvalid m_axis_tdata[*]}
  APB       pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]} {apb_prdata[*] apb_pready apb_pslverr}
  test_0_8  clk  {test_si[0] test_si[1] test_si[2] test_si[3] test_si[4] test_si[5] test_si[6] test_si[7] test_si[8]}
                 {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5] test_so[6] test_so[7] test_so[8]}
  test_9    pclk {test_si[9]} {test_so[9]}
}
set figures {setup hold latest earliest}

if {[info exists ::env(SESSION)]} {
  lassign [split $::env(SESSION) /] kind corner

  # ===========================================================================
  # Design
  # ===========================================================================

  read_libraries $corner
  if {$kind eq "model"} {
    read_liberty $views/rme_top_$corner.lib

    # A wrapper of the same ports holds the model as its one instance
    set cell [get_lib_cells rme_top_$corner/rme_top]
    array set widths {}
    array set directions {}
    set scalars {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_full_name $pin]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set widths($bus) [expr {max([info exists widths($bus)] ? $widths($bus) : 0, $bit + 1)}]
        set directions($bus) [get_property $pin direction]
      } elseif {$name ni {VDD VSS}} {
        lappend scalars $name [get_property $pin direction]
      }
    }
    foreach {name direction} $scalars {
      if {![info exists widths($name)]} {
        set widths($name) 0
        set directions($name) $direction
      }
    }
    file mkdir $folder
    set wrapper [open $folder/model_$corner.v w]
    set names [lsort [array names widths]]
    puts $wrapper "module rme_top_model ([join $names {, }]);"
    foreach name $names {
      set range [expr {$widths($name) > 0 ? "\[[expr {$widths($name) - 1}]:0\] " : ""}]
      puts $wrapper "  $directions($name) $range$name;"
    }
    puts $wrapper "  rme_top u_model ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $folder/model_$corner.v
    link_design rme_top_model
  } else {
    read_flat [dict create rme_cluster [list $views/rme_cluster.v $views/rme_cluster.spef] \
                           rme_top     [list $views/rme_top.v $views/rme_top.spef]]
    foreach problem [link_problems $copies] {
      fail "$kind $corner: $problem"
    }
  }

  # ===========================================================================
  # Constraints of the model's own writing
  # ===========================================================================

  # Both designs are timed as the model was written: clocks ideal at their
  # pins and propagated inside, no uncertainty or derate, ideal input edges,
  # and zero delay outside every port. Outputs carry the 10 fF of the
  # specification's port load.
  create_clock -name clk  -period 1111  [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_clock_groups -asynchronous -group clk -group pclk
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {test_mode test_se}]
  set_load 10 [all_outputs]
  foreach {group clock inputs outputs} $groups {
    set_input_delay  0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
  }

  # ===========================================================================
  # Worst figure of each group
  # ===========================================================================

  # Setup and hold are the window around the clock edge at the pin in which
  # an input must be stable, from the slack against a zero input delay. The
  # latest and earliest output change after that edge come the same way.
  foreach {group clock inputs outputs} $groups {
    set period [get_property [get_clocks $clock] period]
    set worst [dict create setup -1e30 hold -1e30 latest -1e30 earliest 1e30]
    set worst_port [dict create]
    foreach {ports direction delay figure} [list $inputs from max setup $inputs from min hold \
                                                 $outputs to max latest $outputs to min earliest] {
      foreach port [get_ports $ports] {
        set path [lindex [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1] 0]
        if {$path eq "" || ![finite [get_property $path slack]]} {
          fail "$kind $corner: no $figure path at [get_full_name $port]"
          continue
        }
        set slack [get_property $path slack]
        switch $figure {
          setup    { set value [expr {$period - $slack}] }
          hold     { set value [expr {-$slack}] }
          latest   { set value [expr {$period - $slack}] }
          earliest { set value $slack }
        }
        if {$figure eq "earliest" ? $value < [dict get $worst $figure] : $value > [dict get $worst $figure]} {
          dict set worst $figure $value
          dict set worst_port $figure [get_full_name $port]
        }
      }
    }
    foreach figure $figures {
      if {[dict exists $worst_port $figure]} {
        puts [format "port_value: %s %s %s %.1f %s" $group $figure $clock [dict get $worst $figure] [dict get $worst_port $figure]]
      }
    }
  }

  puts "port_timing: session $kind/$corner [expr {$failures ? "FAIL" : "PASS"}]"
  exit 0
}

# =============================================================================
# One session per view and corner
# =============================================================================

foreach file [list rme_top.v rme_top.spef rme_cluster.v rme_cluster.spef {*}[lmap corner $corners {string cat rme_top_$corner.lib}]] {
  if {![file exists $views/$file]} {
    fail "missing $views/$file"
  }
}
if {$failures > 0} {
  exit 1
}

file mkdir $folder
set ::env(CHECK_HANDOFF_DIR) $views
foreach corner $corners {
  foreach kind {model flat} {
    set log $folder/${kind}_$corner.log
    if {![run_session port_timing $kind/$corner {} $log]} {
      incr failures
      continue
    }
    set file [open $log]
    while {[gets $file line] >= 0} {
      if {[regexp {^port_value: (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> group figure clock value port]} {
        set table($group,$figure,$kind,$corner) $value
        set clocks($group) $clock
      }
    }
    close $file
  }
}
if {$failures > 0} {
  puts "port_timing: FAIL $failures sessions"
  exit 1
}

# =============================================================================
# Table
# =============================================================================

array set labels {
  ingress  "ingress"  reports  "reports"  APB      "APB"  test_0_8 "test chains 0 to 8"  test_9 "test chain 9"
  setup    "input setup"  hold "input hold"  latest "output, latest"  earliest "output, earliest"
}
set rows {}
foreach {group clock inputs outputs} $groups {
  foreach figure $figures {
    set row [list "$labels($group) ($clocks($group))" $labels($figure)]
    foreach corner $corners {
      foreach kind {model flat} {
        lappend row [expr {[info exists table($group,$figure,$kind,$corner)] ? $table($group,$figure,$kind,$corner) : "none"}]
      }
    }
    lappend rows $row
  }
}

set widths {28 16 7 7 7 7 7 7}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set header [list "Ports (clock)" "Figure (ps)" "SS lib" "SS flat" "TT lib" "TT flat" "FF lib" "FF flat"]
set out [open $folder/port_timing.rst w]
puts $out ".. table:: Port timing of the Liberty model and the flat layout\n"
puts $out "   $rule"
puts $out "   [join [lmap width $widths text $header {format %-${width}s $text}] {  }]"
puts $out "   $rule"
foreach row $rows {
  puts $out "   [string trimright [join [lmap width $widths text $row {format %-${width}s $text}] {  }]]"
}
puts $out "   $rule"
close $out
puts "port_timing: PASS wrote $folder/port_timing.rst"
exit 0
