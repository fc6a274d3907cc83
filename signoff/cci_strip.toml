# ============================================================================
# cci_strip.toml : sign-off of the second outline, north strip removed
# ============================================================================
include = ["signoff/cci.limits.toml", "signoff/cci_common.toml", "signoff/cci_strip_power.toml"]
design  = "design.json"

[files]
synth = "build/cci_strip/synth.v"
def   = "build/cci_strip/final.def"
gds   = "build/cci_strip/cci.gds"

# ----------------------------------------------------------------------------
# Held from the first outline
# ----------------------------------------------------------------------------
# The second outline is placed and routed again from the same netlist, and
# its stitch stage repeats the first outline's chain order, so only the
# repairs' sizes and buffers may differ.
[frozen]
start  = "build/cci/final.def"
keep   = ["ports", "pin_order", "logic"]
reason = "the north strip is given up after the first outline closed; ports, pin order and logic must stay as signed off there"
