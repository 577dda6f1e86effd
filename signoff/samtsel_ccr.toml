# ------------------------------------------------------------------
# samtsel_ccr.toml    Sign-off configuration of samtsel_ccr
# ------------------------------------------------------------------

include  = ["signoff/samtsel_ccr.limits.toml", "signoff/samtsel_ccr.sources.toml"]
design   = "design.json"
patience = 4

# ------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------

[files]
synth = "build/samtsel_ccr/1_synth.v"
odb   = "build/samtsel_ccr/6_final.odb"
gds   = "build/samtsel_ccr/6_final.gds"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Two runs carry the workload, and power takes the one at the design's own period
[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Corners on the restricted libraries
# ------------------------------------------------------------------

[[corner]]
name = "SS"
lib  = ["build/lib/SS/*.lib"]

[[corner]]
name = "TT"
lib  = ["build/lib/TT/*.lib"]

[[corner]]
name = "FF"
lib  = ["build/lib/FF/*.lib"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/samtsel_ccr.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/samtsel_ccr.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the nine chains stitched after synthesis"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]",
          "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]",
          "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]",
          "evt_data[55]", "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]",
          "evt_data[61]", "mbr_data[11]", "mbr_data[12]", "mbr_data[13]", "mbr_data[14]", "mbr_data[15]",
          "mbr_data[16]"]
reason = "fields that the interface specification marks as ignored, and the low transfer-type bit, since SEQ and NONSEQ start the same transfer"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage_q"]
reason = "core reset pin, asserted asynchronously and released by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset_sync.stage_q"]
reason = "fabric reset pin, asserted asynchronously and released by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_reset_sync.stage_q[1]"]
reason = "the core's synchronized reset is reported to the fabric side through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_param_crossing.request_q", "u_param_crossing.acknowledge_q",
          "u_request_crossing.request_q", "u_request_crossing.acknowledge_q",
          "u_response_crossing.request_q", "u_response_crossing.acknowledge_q",
          "u_indirect.outstanding_q", "u_init.open"]
reason = "four-phase request and acknowledge of each crossing, and the core's ready and outstanding levels"

[[crossing]]
scheme = "qualified"
from   = ["u_param_crossing.send_q", "u_request_crossing.send_q", "u_response_crossing.send_q"]
to     = ["u_param_crossing.receive_q", "u_request_crossing.receive_q", "u_response_crossing.receive_q"]
reason = "send registers hold their word from before the request until the acknowledge, and the receive register loads on the synchronized request"
