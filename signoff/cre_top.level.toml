# ============================================================================
# cre_top.level.toml : sign-off settings of the top level, both revisions
# ============================================================================

[files]
synth = "build/synth/cre_top/$revision/netlist.v"
def   = "build/pnr/cre_top/$revision/final.def"
gds   = "build/pnr/cre_top/$revision/cre_top.gds"

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name   = "cre_bank"
lef    = "build/pnr/cre_bank/$revision/cre_bank.lef"
gds    = "build/pnr/cre_bank/$revision/cre_bank.gds"
lib    = { slow = "build/pnr/cre_bank/$revision/cre_bank_slow.lib", typical = "build/pnr/cre_bank/$revision/cre_bank_typical.lib", fast = "build/pnr/cre_bank/$revision/cre_bank_fast.lib" }
report = "build/signoff/cre_bank$run_suffix/report.json"

[[macro]]
name   = "cre_replication"
lef    = "build/pnr/cre_replication/$revision/cre_replication.lef"
gds    = "build/pnr/cre_replication/$revision/cre_replication.gds"
lib    = { slow = "build/pnr/cre_replication/$revision/cre_replication_slow.lib", typical = "build/pnr/cre_replication/$revision/cre_replication_typical.lib", fast = "build/pnr/cre_replication/$revision/cre_replication_fast.lib" }
report = "build/signoff/cre_replication$run_suffix/report.json"

[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in layout; the RTL ties the top's scan_out bits low and leaves its scan_in bits unread"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin: asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset pin: asserted asynchronously, released through the APB and bridge reset synchronizers"

# ----------------------------------------------------------------------------
# Register bridge
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_toggle*"]
reason = "request toggle of the APB side, synchronized into clk by u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack_toggle*"]
reason = "acknowledge toggle of the core side, synchronized into pclk by u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stable*"]
reason = "core reset state, synchronized into pclk by u_running_sync so that accesses during a core reset end with an error"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.interrupt_level*"]
reason = "interrupt level of the core registers, synchronized into pclk by u_interrupt_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.address_hold*", "u_apb.wdata_hold*", "u_apb.write_hold*"]
reason = "address, data and direction held by the APB side until the acknowledge; read in clk only after the request toggle has passed u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.result_data*", "u_bridge.result_error*"]
reason = "response held by the core side from before the acknowledge toggle; read in pclk only after it has passed u_ack_sync"

# ----------------------------------------------------------------------------
# Inputs that the top does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ingress*_data[61]", "ingress*_data[62]", "ingress*_data[63]",
          "ingress*_data[64]", "ingress*_data[65]", "ingress*_data[66]",
          "ingress*_data[67]", "ingress*_data[68]", "ingress*_data[69]",
          "ingress*_data[70]", "ingress*_data[71]", "ingress*_data[72]",
          "ingress*_data[73]", "ingress*_data[74]", "ingress*_data[75]",
          "ingress*_data[76]", "ingress*_data[77]", "ingress*_data[78]",
          "ingress*_data[79]", "ingress*_data[80]", "ingress*_data[81]",
          "ingress*_data[82]", "ingress*_data[83]", "ingress*_data[84]",
          "ingress*_data[85]", "ingress*_data[86]", "ingress*_data[87]",
          "ingress*_data[88]", "ingress*_data[89]", "ingress*_data[90]",
          "ingress*_data[91]", "ingress*_data[92]", "ingress*_data[93]"]
reason = "bits 93:61 of the ingress word are its reserved field, which the block ignores (interface datasheet, section 2.2)"

# ----------------------------------------------------------------------------
# Scan inputs in functional mode
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_bank*.scan_in", "u_replication.scan_in"]
modes  = ["func"]
reason = "the partitions' scan inputs are read only while scan_en is high, which functional mode holds low, so they carry no data in this mode; shift mode times them on their chain's clock"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/$revision/cre_top.lef"
built     = "build/views/$revision/cre_top.lef"

[[rebuilt]]
committed = "views/$revision/cre_top_*.lib"
built     = "build/views/$revision/cre_top_*.lib"
