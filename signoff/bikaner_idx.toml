include = ["signoff/bikaner_idx.limits.toml", "flow/top/power_sources.toml", "signoff/bikaner_idx.shared.toml"]

[files]
synth = "build/bikaner_idx/synth.v"
def = "build/bikaner_idx/final.def"
gds = "build/bikaner_idx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bikaner_idx.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bikaner_idx.scan_shift.sdc"]
