include = ["signoff/coesite_gtr_512.limits.toml", "signoff/coesite_gtr_ports.toml", "signoff/coesite_gtr_512_common.toml"]
design = "designs/coesite_gtr_512.json"

[files]
synth = "build/syn_512/coesite_gtr_512.v"
def = "build/sets512/flow/results/asap7/coesite_gtr_512/base/6_final.def"
gds = "build/sets512/flow/results/asap7/coesite_gtr_512/base/6_final.gds"
