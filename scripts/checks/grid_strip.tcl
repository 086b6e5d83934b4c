# -----------------------------------------------------------------------------
# grid_strip.tcl : final layout without its supply wiring
# -----------------------------------------------------------------------------

# Run from the project root, with STRIP_SOURCE and STRIP_OUTPUT set:
#   openroad -no_init -exit scripts/checks/grid_strip.tcl
# The output keeps every cell and signal wire, so that a power grid script
# can draw another grid on the same placement.

read_db $::env(STRIP_SOURCE)
set block [ord::get_db_block]

# Special wiring and pins of the supply nets
set removed_wires 0
set removed_pins  0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed_wires
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      incr removed_pins
    }
  }
}

set left 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr left [llength [$net getSWires]]
  }
}
if {$removed_wires == 0 || $left > 0} {
  puts "grid_strip: FAIL $removed_wires supply wires removed, $left left"
  exit 1
}

file mkdir [file dirname $::env(STRIP_OUTPUT)]
write_db $::env(STRIP_OUTPUT)
puts "grid_strip: $::env(STRIP_OUTPUT), $removed_wires supply wires and $removed_pins pins removed"
exit 0
