include = "signoff/rxv.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rxv/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rxv/base/6_final.odb"
gds = "build/flow/results/asap7/rxv/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
