# ============================================================================
# cre_replication.level.toml : sign-off settings of the replication partition, both revisions
# ============================================================================

# The functional timing audit at SS ran past its hour on layout run 34
patience = 2

[files]
synth = "build/synth/cre_replication/$revision/netlist.v"
def   = "build/pnr/cre_replication/$revision/final.def"
gds   = "build/pnr/cre_replication/$revision/cre_replication.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cre_replication_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cre_replication_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The egress links leave the block from this partition's registers: the
# block's 440 ps out plus 40 ps of route across the east margin. The credit
# returns come from the top's port registers, which keep 400 ps.
[[timing.port]]
name     = ["egress*_credit*"]
modes    = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = ["egress*_valid", "egress*_data*"]
modes     = ["func"]
output_ns = [0.0, 0.48]

# Every other port is registered on both sides. Of the 776 ps left after
# uncertainty, the far partition keeps 296 ps and the top's route 184 ps
# (350 um at most, about 150 ps with repeaters), so each port gets 480 ps.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition is tested where it stands, in the top's bench, whose banks
# hold the 256x64 memories too.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in layout; the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

# ----------------------------------------------------------------------------
# Inputs that the replication does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the replication takes its reset synchronized from the top and has no reset synchronizer of its own to bypass; the port keeps the partitions' test pins alike"

[[allow]]
what   = "unread_input"
names  = ["bank*_lane_copy[46]", "bank*_lane_copy[47]", "bank*_lane_copy[110]",
          "bank*_lane_copy[111]", "bank*_lane_copy[174]",
          "bank*_lane_copy[175]", "bank*_lane_copy[238]",
          "bank*_lane_copy[239]", "bank*_lane_copy[302]",
          "bank*_lane_copy[303]", "bank*_lane_copy[366]",
          "bank*_lane_copy[367]", "bank*_lane_copy[430]",
          "bank*_lane_copy[431]", "bank*_lane_copy[494]",
          "bank*_lane_copy[495]"]
reason = "bits 47:46 of each copy carry the bank's group bits, which the replication replaces with the number of the bank that sent the copy (partition interface, section 2)"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The partition's Liberty views are over 8 MB each and are not committed.

[[rebuilt]]
committed = "views/$revision/cre_replication.lef"
built     = "build/views/$revision/cre_replication.lef"
