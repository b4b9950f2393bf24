# ----------------------------------------------------------------------------
# sfn_echo_drc.toml
# The kit's DRC with its extra rules, on one final GDS of revision A
# ----------------------------------------------------------------------------

# The whole sign-off leaves the extra rules out (signoff/sfn_echo.toml), as a
# release of over 10,000 cells does. This configuration runs them once on a
# final GDS, alone and with time enough for the n-well and latch-up groups:
#
#   signoff run signoff/sfn_echo_drc.toml --only drc -D layout=DIR --out OUT
#
# DIR holds copies of 6_final.def, 6_final.gds and the synthesized netlist, so
# that a rebuild of build/ cannot change the files under test.

include = "signoff/sfn_echo.limits.toml"
design  = "design.json"
name    = "sfn_echo_drc"

# The extra rules run on one core each; two groups took over 93 minutes.
patience = 40

[vars]
layout = "build/layout"

[files]
synth = "$layout/sfn_echo.v"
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
extra_rules = true
