# -----------------------------------------------------------------------------
# rme_cluster.toml : sign-off configuration of the partition
# -----------------------------------------------------------------------------

include = "signoff/rme_cluster.limits.toml"
design  = "designs/rme_cluster.json"

# -----------------------------------------------------------------------------
# Flow outputs
# -----------------------------------------------------------------------------

[files]
synth = "build/rme_cluster/1_synth.v"
odb   = "build/rme_cluster/trim/6_final.odb"
gds   = "build/rme_cluster/trim/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/rme_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rme_cluster.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port but the clock and the test controls is registered right inside
# the pin, and the top's link register sits beside it. The top takes 750 ps
# of the 1111 ps cycle, and the same share of the shift period.
[[timing.port]]
name      = "l*_*"
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "core_rst"
modes     = ["func"]
input_ns  = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "cluster_id*"
modes     = ["func"]
input_ns  = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "test_s*"
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "l*_*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "core_rst"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "cluster_id*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "test_s*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# The clock and the test controls are driven like the other pins
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "test_se"
driver = "BUFx4_ASAP7_75t_L"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Byte-class table
[[macro]]
name = "fakeram7_256x32"

# Next-state and opcode-index banks
[[macro]]
name = "fakeram_256x64"

# Opcode table
[[macro]]
name = "fakeram_256x128"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

# The interface keeps test_mode on the partition for test modes, but every
# test behaviour of the partition follows test_se alone.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is a reserved test input that no partition logic reads"

# -----------------------------------------------------------------------------
# Scan insertion
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after synthesis"
