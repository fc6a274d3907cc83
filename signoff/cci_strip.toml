# ============================================================================
# cci_strip.toml : sign-off of the second outline, north strip removed
# ============================================================================
include = ["signoff/cci.limits.toml", "signoff/cci_common.toml", "signoff/cci_strip_power.toml"]

[files]
synth = "build/cci_strip/synth.v"
def   = "build/cci_strip/final.def"
gds   = "build/cci_strip/cci.gds"
