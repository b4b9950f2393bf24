# ----------------------------------------------------------------------------
# sfn_echo_density.toml
# The kit's density rules on one final GDS, before the chip's fill
# ----------------------------------------------------------------------------

# The block is handed over without fill, and the chip fills every layer
# before its own density check. This configuration runs the kit's density
# rules on the block as drawn, so that the integration notes can say which
# layers need fill and that none is over its maximum:
#
#   signoff run signoff/sfn_echo_density.toml --only drc --out OUT
#
# Minimum density is expected to fail on the layers that the chip fills.

include = "signoff/sfn_echo.limits.toml"
design  = "design.json"
name    = "sfn_echo_density"
patience = 3

[vars]
layout = "build/layout"
netlist = "build/synth/sfn_echo.v"

[files]
synth = "$netlist"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[decks]
density     = true
extra_rules = false
