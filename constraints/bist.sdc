# FUNCTIONAL CONSTRAINTS
# The BIST enable is a register in mbist_ctrl, and each collar registers the command bus again next to its
# macro, so a case analysis on the enable would hold only the gates between those registers. The BIST paths
# are timed with the functional constraints, the command bus and the compares active as in a run.
source constraints/func.sdc
