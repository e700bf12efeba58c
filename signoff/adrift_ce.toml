include = "signoff/adrift_ce.limits.toml"
design = "design.json"
# 121,000 cells flat: the decks, extraction and simulations of the final layout get twice the stock time-outs.
patience = 2

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_en is low in functional mode"

[[retimed]]
registers = ["denoiser.gen_lane*.lane.keep_q*"]
reason = "synthesis writes the unpacked shift register keep_q[1:4] of each butterfly lane as one vector keep_q[0][0:7], so its names differ from the RTL's"

# integration views, as 'make views' built them from the final database
[[rebuilt]]
committed = "views/adrift_ce.lef"
built = "build/flow/views/adrift_ce.lef"

[[rebuilt]]
committed = "views/adrift_ce_ss.lib"
built = "build/flow/views/adrift_ce_ss.lib"

[[rebuilt]]
committed = "views/adrift_ce_ff.lib"
built = "build/flow/views/adrift_ce_ff.lib"
