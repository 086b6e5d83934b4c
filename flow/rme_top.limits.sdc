# -----------------------------------------------------------------------------
# rme_top.limits.sdc : the slew limit on every pin of the top
# -----------------------------------------------------------------------------
#
# The partitions' timing views carry no slew limit on their pins, so the
# nets between partitions and into them went unchecked: on the routed top
# of the second ECO round, a scan net from u_cluster_0 to u_cluster_2 read
# 697 ps at its partition pin (62 fF of wire behind the partition's port
# buffer). The kit's cells' 320 ps from Liberty is set on the design as a
# whole. Sign-off reads this file in every mode beside the mode's own
# constraints, and the top's last fixes (rme_top.fix.tcl) repair to it; the
# flow's own constraints take it at the next run of the top from synthesis.
set_max_transition 320 [current_design]
