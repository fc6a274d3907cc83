# ============================================================================
# cci.toml : sign-off of the first outline
# ============================================================================
include = ["signoff/cci.limits.toml", "signoff/cci_common.toml", "signoff/cci_power.toml"]
design  = "design.json"

[files]
synth = "build/cci/synth.v"
def   = "build/cci/final.def"
gds   = "build/cci/cci.gds"
