# -----------------------------------------------------------------------------
# block_master.tcl : partition master of the top from its trimmed abstract
# -----------------------------------------------------------------------------

# The top is placed and routed on the abstract of the routed partition, and
# the partition's scan-hold ECO and clock trim change its cells after that.
# The pins and outline stay, but the cell-layer obstructions do not, so the
# partition instances are moved to a master read from the trimmed abstract,
# the one that the top's layout and sign-off name.
set database $::env(BLOCK_DATABASE)
set block_lef $::env(BLOCK_LEF)
set design rme_cluster

read_db $database
set db [ord::get_db]

# A library takes its file's name, and one named like the old is refused.
# The copy stays out of the DEF's folder, since KLayout reads every LEF
# beside the DEF when it streams the GDS and then finds the macro twice.
set copy_dir [file rootname $database]_block
file mkdir $copy_dir
set copy $copy_dir/${design}_trimmed.lef
file copy -force $block_lef $copy
read_lef -library $copy
set old_lib [[$db findMaster $design] getLib]
set new_lib [$db findLib [file rootname [file tail $copy]]]
set new_master [$new_lib findMaster $design]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $design} {
    if {![$inst swapMaster $new_master]} {
      error "block_master: [$inst getName] refused the trimmed master"
    }
    incr swapped
  }
}
if {$swapped == 0} {
  error "block_master: no instance of $design"
}
odb::dbMaster_destroy [$old_lib findMaster $design]

puts "block_master: $swapped instances of $design moved to [$new_lib getName]"
write_db $database
