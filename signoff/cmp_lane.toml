include = "signoff/cmp_lane.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_final.odb"
gds = "build/flow/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# PORT BITS WITHOUT LOGIC (interface, Metadata records and free events)
[[allow]]
what = "constant_output"
names = ["meta_out_data[36]", "meta_out_data[37]", "meta_out_data[38]", "meta_out_data[39]", "meta_out_data[40]",
         "meta_out_data[41]", "meta_out_data[42]", "meta_out_data[43]", "meta_out_data[44]", "meta_out_data[45]",
         "meta_out_data[46]", "meta_out_data[47]", "meta_out_data[48]", "meta_out_data[49]", "meta_out_data[50]",
         "meta_out_data[51]", "meta_out_data[52]", "meta_out_data[53]", "meta_out_data[54]", "meta_out_data[55]",
         "meta_out_data[56]", "meta_out_data[57]", "meta_out_data[58]", "meta_out_data[59]", "meta_out_data[60]",
         "meta_out_data[61]", "meta_out_data[62]", "meta_out_data[63]"]
reason = "bits 63 to 36 of a metadata record are zero by the record format"

[[allow]]
what = "unread_input"
names = ["meta_in_data[9]", "meta_in_data[10]", "meta_in_data[11]", "meta_in_data[12]", "meta_in_data[13]",
         "meta_in_data[14]", "meta_in_data[15]", "meta_in_data[16]", "meta_in_data[17]", "meta_in_data[18]",
         "meta_in_data[19]", "meta_in_data[20]", "meta_in_data[21]", "meta_in_data[22]", "meta_in_data[23]",
         "meta_in_data[24]", "meta_in_data[25]", "meta_in_data[26]", "meta_in_data[27]", "meta_in_data[28]",
         "meta_in_data[29]", "meta_in_data[30]", "meta_in_data[31]", "meta_in_data[32]", "meta_in_data[33]",
         "meta_in_data[34]", "meta_in_data[35]", "meta_in_data[36]", "meta_in_data[37]", "meta_in_data[38]",
         "meta_in_data[39]", "meta_in_data[40]", "meta_in_data[41]", "meta_in_data[42]", "meta_in_data[43]",
         "meta_in_data[44]", "meta_in_data[45]", "meta_in_data[46]", "meta_in_data[47]", "meta_in_data[48]",
         "meta_in_data[49]", "meta_in_data[50]", "meta_in_data[51]", "meta_in_data[52]", "meta_in_data[53]",
         "meta_in_data[54]", "meta_in_data[55]", "meta_in_data[56]", "meta_in_data[57]", "meta_in_data[58]",
         "meta_in_data[59]", "meta_in_data[60]", "meta_in_data[61]", "meta_in_data[62]", "meta_in_data[63]"]
reason = "bits 63 to 9 of a free event are ignored by the free event format"

# CLOCK-DOMAIN CROSSINGS (specification, Clocks; interface, Ring registers)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clk_rst.u_core_rst_sync.stage1"]
reason = "domain reset, synchronized on assertion and release by a two-flop chain"

[[crossing]]
scheme = "reset"
from = ["mc_rst_n"]
to = ["u_clk_rst.u_mc_rst_sync.stage1"]
reason = "domain reset, synchronized on assertion and release by a two-flop chain"

[[crossing]]
scheme = "reset"
from = ["meta_rst_n"]
to = ["u_clk_rst.u_meta_rst_sync.stage1"]
reason = "domain reset, synchronized on assertion and release by a two-flop chain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clk_rst.u_ring_rst_sync.stage1"]
reason = "domain reset, synchronized on assertion and release by a two-flop chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ring.core_req", "u_reg_ring.core_ack", "u_reg_ring.meta_req", "u_reg_ring.meta_ack"]
reason = "request and acknowledge of the ring's four-phase handshakes with core_clk and meta_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.core_command", "u_reg_ring.meta_command"]
reason = "commands held by the ring while its request is high, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ring.core_status", "u_reg_ring.meta_status"]
reason = "status held by its domain while its acknowledge is high, copied on the synchronized acknowledge"

# The ring_clk chain ends on its domain's register that comes last by name (SCAN_FIXED_ENDS), the
# same for every placement.
[[crossing]]
scheme = "other"
from = ["u_reg_ring.write_raw_only"]
to = ["scan_out[7]"]
reason = "the last flop of the ring_clk scan chain drives scan_out[7]; the port carries data only in shift mode, on scan_clk"
