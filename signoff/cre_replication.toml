# ============================================================================
# cre_replication.toml : sign-off configuration of the replication partition
# ============================================================================

include = "signoff/cre_replication.limits.toml"
design = "designs/cre_replication.json"

# The functional timing audit at SS ran past its hour on layout run 34
patience = 2

[vars]
revision = "base"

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

[[allow]]
what   = "unread_input"
names  = ["egress*_credit_class"]
reason = "the base revision has one class, so the class of a returned credit is not read; the final drop reads it"

[[allow]]
what   = "constant_output"
names  = ["bank*_lane_accept[1]", "bank*_lane_accept[3]",
          "bank*_lane_accept[5]", "bank*_lane_accept[7]",
          "bank*_lane_accept[9]", "bank*_lane_accept[11]",
          "bank*_lane_accept[13]", "bank*_lane_accept[15]", "egress*_data[64]",
          "egress*_data[65]", "egress*_data[66]", "egress*_data[67]",
          "egress*_data[68]", "egress*_data[69]", "egress*_data[70]",
          "egress*_data[71]", "egress*_data[72]", "egress*_data[73]",
          "egress*_data[74]", "egress*_data[75]", "egress*_data[79]"]
reason = "the base revision has no priority class: the class-1 accepts, the egress class bit 79 and the reserved bits 75:64 are tied to 0, and the pins stay for the final drop"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The class grant exists only in the final drop, which the bench check does
# not build, so the fault is judged by the final drop's class run.
[[fault]]
name    = "final_lane_grant_removed"
patch   = "tests/faults/final_lane_grant_removed.patch"
command = "make check-bench-final-final"
says    = "bench: final drop final BENCH FAIL"
