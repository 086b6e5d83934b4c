# -----------------------------------------------------------------------------
# rme_top.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = ["signoff/rme_top.limits.toml", "signoff/rme_top.coverage.toml", "signoff/rme_top.power.toml"]
design  = "designs/rme_top.json"

# -----------------------------------------------------------------------------
# Flow outputs
# -----------------------------------------------------------------------------

[files]
synth = "build/rme_top/1_synth.v"
odb   = "build/rme_top/6_final.odb"
gds   = "build/rme_top/6_final.gds"

# The bump feed points are generated from the top's grid and committed
[[rebuilt]]
committed = "signoff/rme_top.power.toml"
built     = "build/rme_top/power.toml"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/rme_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rme_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------

# Scan ports in function mode take the budget of their domain's interface,
# the APB one for chain 9 and the ingress one for chains 0 to 8.
[[timing.port]]
name      = "test_s*[9]"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "test_s*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# In shift the scan ports get 40% of the 10 ns period on each side, and the
# functional ports keep their function-mode budgets.
[[timing.port]]
name      = "test_s*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Clocks, raw resets and test controls are driven like every other pin
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "presetn"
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

# Context store
[[macro]]
name = "fakeram_256x128"

# Report queue; the kit ships only an empty stub of this one
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Memories inside the partition, simulated with its RTL
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Hardened partition
[[macro]]
name = "rme_cluster"
lef  = "build/rme_cluster/trim/rme_cluster.lef"
gds  = "build/rme_cluster/trim/6_final.gds"
lib  = { slow = "build/rme_cluster/trim/rme_cluster_slow.lib", typical = "build/rme_cluster/trim/rme_cluster_typical.lib", fast = "build/rme_cluster/trim/rme_cluster_fast.lib" }

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "each raw reset is sampled only by the two-stage synchronizer of its own domain"

# Each domain's synchronized reset (the last stage of its reset synchronizer,
# named q in the netlist) is passed into the other domain through a
# two-stage synchronizer, u_core_reset_to_apb and u_apb_reset_to_core. The
# check classes these as reset crossings.
[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.u_sync.q", "u_apb_reset_sync.u_sync.q"]
reason = "each synchronized reset is passed into the other domain only through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_handshake.request", "u_cdc_handshake.ack", "u_cdc_handshake.busy"]
reason = "four-phase handshake, the request into clk and the acknowledge and busy flags into pclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_handshake.access_write", "u_cdc_handshake.access_addr", "u_cdc_handshake.access_wdata", "u_cdc_handshake.access_strb"]
reason = "request word, loaded only while request, acknowledge and busy are low, and read by the core side only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_handshake.response_rdata", "u_cdc_handshake.response_error"]
reason = "response word, loaded before the acknowledge rises, and taken by the APB side only once the synchronized acknowledge is high"

# -----------------------------------------------------------------------------
# Scan insertion
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { test_se = 0, test_mode = 0, "u_cluster_*/test_si*" = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after synthesis, through the partitions' scan inputs, which synthesis ties low"
