include = ["signoff/coesite_gtr_wide.limits.toml", "signoff/coesite_gtr_ports.toml", "signoff/coesite_gtr_common.toml"]
name = "coesite_gtr_wide-eco"
design = "build/wide/eco/src/design.json"

[files]
synth = "build/wide/eco/syn/coesite_gtr.v"
def = "build/wide/flow/results/asap7/coesite_gtr/eco/6_final.def"
gds = "build/wide/flow/results/asap7/coesite_gtr/eco/6_final.gds"

# The ECO changes connections and wires only, on a copy of the base's routed layout.
# The touched nets are routed again on M1 to M7, so only the supply layers above
# them are held.
[frozen]
start = "build/wide/eco/base/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only ECO: free spare cells are rewired, and only the touched nets are routed again"
