include = "signoff/obb.design.toml"
design = "design.json"

# the base design: the hold stage's database, as released in 1.1
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_hold.odb"
gds = "build/flow/8_hold.gds"
