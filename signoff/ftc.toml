include = "signoff/ftc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ftc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["cclk_rst_n", "fclk_rst_n", "rclk_rst_n"]
modes = ["func"]
reason = "each raw reset pin passes the reset synchronizer of its own domain"

# PORTS
# The chains are quiet in functional operation, and their ends take 45% of
# the period of the register at that end.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# In shift only sclk runs, and every port is timed against it.
[[timing.port]]
name = ["scan_*", "ing_*", "egr_*", "ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
