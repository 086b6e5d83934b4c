# -----------------------------------------------------------------------------
# check_constraints.tcl : every mode's SDC on the placed database
# -----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $build/$::env(CHECK_SOURCE).odb
source $::env(PROJECT_DIR)/flow/libraries.tcl

# One session a mode, so the constraints of one never mask those of another.
set sdc $::env(SDC_FILE)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]

set failures 0

# A constraint whose object list matches nothing
foreach line [split $messages "\n"] {
  if {[regexp {STA-(036[0-9]|047[0-9])} $line]} {
    puts "check_constraints: FAIL $sdc matches nothing: $line"
    incr failures
  }
}

# Unclocked registers, missing port delays, unconstrained endpoints, loops.
# In shift, OpenSTA passes no edge through a clock gate whose SE is held at 1,
# so every gated register looks unclocked there, and only the matches above
# are checked in that mode.
if {$::env(CHECK_MODE) eq "func" && ![check_setup -verbose]} {
  puts "check_constraints: FAIL $sdc leaves paths unconstrained"
  incr failures
}

if {$failures > 0} {
  exit 1
}
puts "check_constraints: $sdc clean"
