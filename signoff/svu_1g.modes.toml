# MODES
# The modes of svu with the core period of the grade. The bounds that stand
# for one core period follow from it in both modes.
# Sign-off holds scan_en and scan_mode at 0 in the functional mode. The flow
# reads the same file without scan_controls and leaves them free.
[[mode]]
name = "func"
sdc = ["constraints/svu_1g_func.sdc"]
vars = { scan_controls = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/svu_1g_shift.sdc"]
