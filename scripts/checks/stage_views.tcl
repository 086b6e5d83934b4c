# -----------------------------------------------------------------------------
# stage_views.tcl : netlist and estimated parasitics of an unrouted level
# -----------------------------------------------------------------------------

set level  $::env(VIEW_LEVEL)
set folder $::env(VIEW_FOLDER)

read_db $::env(VIEW_DB)
source flow/libraries.tcl

# Taps, fill and decap have no logic and no Liberty view in the sessions
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

estimate_parasitics -placement -spef_file $folder/$level.spef
write_verilog -remove_cells $physical $folder/$level.v
puts "stage_views: wrote $folder/$level.v and $folder/$level.spef"
