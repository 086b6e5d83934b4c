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

  # Layer RC calibrated against the extracted wires of top runs 14 and 14b,
  # set only where WIRE_RC_CALIBRATED is; no stage of the flow sets it, since
  # it read the top's double-spaced clock wires far late. A fit of each
  # net's extracted capacitance to its routed length per layer read M5 to M7
  # 13 to 49% above the platform's figures, M7 the most, and the nets of the
  # dispatcher and context store, the most crowded, another 5 to 12% above
  # the rest. The capacitance below is the fit plus 5%, and the resistance
  # the platform's plus 25%, which brought the estimated wire delays to the
  # extracted ones (0.94 of them, summed over 11,907 signal nets) and the
  # worst 30 endpoints' setup to within 2 ps of the routed figures.
  if {[info exists ::env(WIRE_RC_CALIBRATED)]} {
    foreach {layer resistance capacitance} {
      M2 0.0578 0.173
      M3 0.0454 0.171
      M4 0.0254 0.206
      M5 0.0241 0.209
      M6 0.0148 0.201
      M7 0.0157 0.223
    } {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
}
if {[sta::network_is_linked]} {
  cell_choice
}
