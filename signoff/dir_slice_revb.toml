# ----------------------------------------------------------------------------
# dir_slice_revb.toml  Sign-off configuration of Rev B
# ----------------------------------------------------------------------------

include = "signoff/dir_slice_revb.limits.toml"
design  = "designs/dir_slice_revb.json"
# Each tool's time-out is four times the default, for 50,000 cells.
patience = 4

[files]
synth = "build/flow-revb/1_synth.v"
odb   = "build/flow-revb/6_final.odb"
gds   = "build/flow-revb/6_final.gds"

# Rev B keeps the outline and every pin of Rev A's final layout.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "Rev B closes in Rev A's outline with every pin where it was"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in the modes that the specification's limits leave open
# ----------------------------------------------------------------------------

# The link budgets hold in shift mode too, so every port keeps a delay there.
[[timing.port]]
name      = "l2_*"
modes     = ["shift"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver    = "sg13g2_buf_4"
load_ff   = 30

[[timing.port]]
name      = "net_*"
modes     = ["shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 30

# Scan ports carry no function in func mode; they get half a clk_mem period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 30

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["access_request"]
reason = "ring node request level of the four-phase handshake into the clk_mem register block"

[[crossing]]
scheme = "synchroniser"
from   = ["access_acknowledge", "mem_ready"]
reason = "register block acknowledge and its out-of-reset flag into the clk_ring ring node"

[[crossing]]
scheme = "qualified"
from   = ["access_write", "access_address", "access_write_data"]
reason = "held by the ring node while its request is high; taken by the register block after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["access_read_data"]
reason = "held by the register block while its acknowledge is high; taken by the ring node after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from   = ["rst_mem_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_mem_n", "rst_ring_n"]
modes  = ["shift"]
reason = "scan_mode selects the reset pin past the reset synchronizer, so the tester controls reset in test"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra DRC rules run on one core. A release leaves them out
# above 10,000 cells, and so does every run of this block.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Reserved fields
# ----------------------------------------------------------------------------

# Reserved fields of the link formats are sent as 0 and ignored on receipt
# (Directory slice interface and behaviour, section 2).
[[allow]]
what   = "constant_output"
names  = ["l2_grant_data[6]", "l2_grant_data[7]", "net_probe_data[10]",
          "net_probe_data[11]", "net_probe_data[42]", "net_probe_data[43]",
          "net_probe_data[44]", "net_probe_data[45]", "net_probe_data[46]",
          "net_probe_data[47]"]
reason = "reserved grant bits 7:6, probe kind bits 11:10 (kinds 0 to 3 only) and reserved probe bits 47:42, sent as 0"

[[allow]]
what   = "unread_input"
names  = ["l2_req_data[5]", "l2_req_data[6]", "l2_req_data[7]",
          "l2_req_data[48]", "l2_req_data[49]", "l2_req_data[50]",
          "l2_req_data[51]", "l2_req_data[52]", "l2_req_data[53]",
          "l2_req_data[54]", "l2_req_data[55]", "l2_req_data[56]",
          "l2_req_data[57]", "l2_req_data[58]", "l2_req_data[59]",
          "l2_req_data[60]", "l2_req_data[61]", "l2_req_data[62]",
          "l2_req_data[63]", "net_reply_data[30]", "net_reply_data[31]"]
reason = "reserved request bits 7:5 and 63:48 and reserved reply bits 31:30, ignored on receipt"
