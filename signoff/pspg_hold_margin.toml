include = "signoff/pspg.limits.toml"
design = "design.json"
patience = 4
# clk_axi is clk divided by two in the clock generator, with coinciding rising edges
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/pspg/1_synth.v"
odb = "build/pspg/7_hold.odb"
gds = "build/pspg/7_hold.gds"

# hold margin for the chip's flat timing, as an ECO on release 1.0's final
# database: threshold swaps, hold buffers and the routing of their nets
[frozen]
start = "build/pspg/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[mode]]
name = "func"
sdc = ["constraints/pspg_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pspg_scan_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and the RTL ties scan_out low"

[[retimed]]
registers = ["u_aem.holding_entry[3][56]", "u_aem.holding_entry[3][55]", "u_aem.holding_entry[2][56]", "u_aem.holding_entry[1][55]", "u_aem.spare_entry[3][56]", "u_aem.spare_entry[3][55]", "u_aem.spare_entry[2][56]", "u_aem.spare_entry[1][55]", "continuation_entry[248]", "continuation_entry[247]", "g_lane[3].u_lane.opening_entry[56]", "g_lane[3].u_lane.opening_entry[55]", "continuation_entry[184]", "g_lane[2].u_lane.opening_entry[56]", "continuation_entry[119]", "g_lane[1].u_lane.opening_entry[55]"]
reason = "the lane field (bits 57:55) of an entry that a lane opens or continues is that lane's number, so these bits of lanes 1 to 3 only ever load a constant 1; they have no reset, and synthesis replaces them by the constant"

[[coverage.exclude]]
module = "pspg_ingest"
text = ["default: begin"]
reason = "the stripe state has five named codes in three bits and is only ever loaded with a named code, reset included, so no input sequence leads to the other three"

[[allow]]
what = "unread_input"
names = ["edge_in_data[235]", "edge_in_data[236]", "edge_in_data[237]", "edge_in_data[238]", "edge_in_data[239]", "edge_in_data[240]", "edge_in_data[241]", "edge_in_data[242]", "edge_in_data[243]", "edge_in_data[244]", "edge_in_data[245]", "edge_in_data[246]", "edge_in_data[247]", "edge_in_data[248]", "edge_in_data[249]", "edge_in_data[250]", "edge_in_data[251]", "edge_in_data[252]", "edge_in_data[253]", "edge_in_data[254]", "edge_in_data[255]"]
reason = "bits 255:235 of the edge record are zero by its format"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word aligned, every access is served whatever its protection attributes, and no writable field lies above bit 27"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the block has no asynchronous reset and no clock mux, and its clock gates take scan_en, so nothing needs the test mode"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "shot_out_data[123]", "shot_out_data[124]", "shot_out_data[125]", "shot_out_data[126]", "shot_out_data[127]"]
reason = "the block answers OKAY or SLVERR only, and bits 127:123 of the shot record are zero by its format"
