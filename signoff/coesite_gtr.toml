include = ["signoff/coesite_gtr.limits.toml", "signoff/coesite_gtr_ports.toml", "signoff/coesite_gtr_common.toml"]
design = "design.json"

[files]
synth = "build/syn/coesite_gtr.v"
def = "build/tall/flow/results/asap7/coesite_gtr/base/6_final.def"
gds = "build/tall/flow/results/asap7/coesite_gtr/base/6_final.gds"
