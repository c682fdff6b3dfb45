# Release 4.0 is release 3.2's function in a new layout with its power
# recovered. Every limit and goal of release 3.0 holds.
include = "signoff/ftc_deep.limits.toml"

# POWER
# Release 3.2 takes 97.82 mW on the workload at TT (run r33). With the
# macro clocks gated to their accesses and the standard cells a tenth
# lower, we expect about 72.4 mW.
[[goal]]
figure = "power_mw"
max = 75.0
