include = "signoff/ime.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]
