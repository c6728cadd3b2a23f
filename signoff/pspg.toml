include = "signoff/pspg.limits.toml"
design = "design.json"
patience = 4
# clk_axi is clk divided by two in the clock generator, with coinciding rising edges
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/pspg/1_synth.v"
odb = "build/pspg/6_final.odb"
gds = "build/pspg/6_final.gds"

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

[[coverage.exclude]]
module = "pspg_ingest"
text = ["default: begin"]
reason = "the stripe state has five named codes in three bits and is only ever loaded with a named code, reset included, so no input sequence leads to the other three"
