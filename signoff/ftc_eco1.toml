include = "signoff/ftc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/ftc.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# FROZEN
# Release 1.1 is an ECO on the routed release 1.0 database. Outline, pins,
# pin order, ports and every placed cell of 1.0, the macros included, must
# stay as they were. Added cells move nothing of 1.0. The exceptions are the
# 1.0 gates that the ECO removes because the new cones left them without a
# load, as the ECO stage lists them in its report (eco_frozen_except.txt).
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_054299_",
    "_054389_",
    "_054392_",
    "_054393_",
    "_054397_",
    "_054580_",
    "_054671_",
    "_054681_",
    "_055123_",
    "_055125_",
    "_055127_",
    "_058326_",
    "_066676_",
    "_066677_",
    "_066678_",
    "_066679_",
    "_067015_",
    "_075040_",
    "_075041_",
    "_075135_",
    "_078564_",
    "_078565_",
    "_078566_",
    "_078567_",
]
reason = "the release 1.0 gates that drove only the old logic of the changed registers, removed by the ECO once the copied cones left them without a load"

# ECO SIZE
# Set before the first ECO run from the plan's estimate of about 20 flops
# and 100 gates. Whole fan-in cones are copied, so shared logic is
# duplicated, and repair adds buffers on the touched paths.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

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

# In shift only sclk runs, and every port is timed against it. The bus
# neighbours hold their outputs 30 ps in every mode.
[[timing.port]]
name = ["ing_*", "egr_ready"]
modes = ["shift"]
input_ns = [0.030, 4.0]

[[timing.port]]
name = ["scan_*", "ing_*", "egr_*", "ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.wr_gray", "u_ingress.writer_hold", "u_ingress.writer_halted", "u_ingress.drop_gray"]
reason = "Gray write pointer and dropped-flit count, and the front end's hold and halted flags, each into a two-flop synchronizer on cclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reader.rd_gray", "u_reader.reader_hold", "u_reader.reader_halted"]
reason = "Gray read pointer and the reader's hold and halted flags, each into a two-flop synchronizer on fclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cmd_toggle", "u_ring.ring_in_reset", "u_counters.ack_toggle", "u_counters.core_in_reset"]
reason = "request and acknowledge toggles and the two reset flags between the ring and the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_apply", "u_ring.cmd_snapshot", "u_ring.cmd_enable", "u_ring.cmd_map"]
reason = "held command and settings, taken by the core when its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_hit", "u_counters.snap_literal", "u_counters.snap_conflict", "u_counters.snap_drop"]
reason = "held counter snapshot, read by the ring only while its synchronized acknowledge toggle shows no command in flight"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, on the launching tree"
