# ============================================================================
# cre_bank.level.toml : sign-off settings of the bank partition, both revisions
# ============================================================================

[files]
synth = "build/synth/cre_bank/$revision/netlist.v"
def   = "build/pnr/cre_bank/$revision/final.def"
gds   = "build/pnr/cre_bank/$revision/cre_bank.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cre_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cre_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered on both sides. Of the 776 ps left after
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
# Inputs that the bank does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["notify_data[77]", "notify_data[78]"]
reason = "bits 78:77 of the table access word are zero by the partition interface (section 1.1) and keep the word's fields aligned"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank takes its reset synchronized from the top and has no reset synchronizer of its own to bypass; the port keeps the partitions' test pins alike"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/$revision/cre_bank.lef"
built     = "build/views/$revision/cre_bank.lef"

[[rebuilt]]
committed = "views/$revision/cre_bank_*.lib"
built     = "build/views/$revision/cre_bank_*.lib"
