# ----------------------------------------------------------------------------
# rmm.modes.toml : modes of the 1.44 GHz block
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
