# -----------------------------------------------------------------------------
# libraries.tcl : Liberty views by corner, cell choice and wire RC
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# =============================================================================
# Corners
# =============================================================================

# One session loads one corner unless FLOW_CORNERS names more. Views of a
# hardened block are written one corner a session.
set corners slow
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners

set process(slow)    SS
set process(typical) TT
set process(fast)    FF

# Standard cells, LVT first, SLVT for the repair of critical paths
foreach corner $corners {
  set p $process($corner)
  foreach vt {LVT SLVT} {
    foreach view [list \
        asap7sc7p5t_AO_${vt}_${p}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${p}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${p}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${p}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${p}_nldm_220123.lib] {
      read_liberty -corner $corner $nldm/$view
    }
  }
}

# The fakeram macros ship one typical view, used at every corner. Read
# ahead of the database, as the clock tree builder needs, every macro of the
# platform's list is read.
set macro_views {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell isBlock] && [string match fakeram* [$cell getName]]} {
      lappend macro_views [$cell getName]
    }
  }
}
if {[llength [[ord::get_db] getLibs]] == 0} {
  set macro_views {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_128x64}
}
foreach corner $corners {
  foreach macro [lsort -unique $macro_views] {
    read_liberty -corner $corner $nldm/$macro.lib
  }
}

# A hardened partition comes with a view per corner from its own abstract.
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach corner $corners {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/rme_cluster_${corner}.lib
  }
}

# =============================================================================
# Cell choice and wire RC
# =============================================================================

# Fractional drives crowd the pins, DFFHQx4 has no scan twin, and clock gates
# come only from their wrapper. The floorplan reads these views before it
# links its netlist, and sets neither there.
proc cell_choice {} {
  global dont_use_cells platform
  set dont_use_cells [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL*}]
  set_dont_use $dont_use_cells
  source $platform/setRC.tcl

  # On the routed top of the next-top run, wire delays estimated on the
  # global route's wires came out 19% short of the extracted ones (sum over
  # 11,362 signal nets), while capacitance agreed within 10%. A level that
  # sets WIRE_RESISTANCE_SCALE takes the platform's resistance of M2 to M7
  # that much higher in every estimate.
  if {[info exists ::env(WIRE_RESISTANCE_SCALE)]} {
    foreach {layer resistance capacitance} {
      M2 4.62311E-02 1.84542E-01
      M3 3.63251E-02 1.53955E-01
      M4 2.03083E-02 1.89434E-01
      M5 1.93005E-02 1.71593E-01
      M6 1.18619E-02 1.76146E-01
      M7 1.25311E-02 1.47030E-01
    } {
      set_layer_rc -layer $layer -resistance [expr {$::env(WIRE_RESISTANCE_SCALE) * $resistance}] \
        -capacitance $capacitance
    }
  }
}
if {[sta::network_is_linked]} {
  cell_choice
}
