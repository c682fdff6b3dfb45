include = "signoff/ftc_deep_lp.limits.toml"
design = "eco/handshake/design.json"

[files]
synth = "build/handshake/netlist/ftc.v"
def = "build/handshake/pnr/final.def"
gds = "build/handshake/pnr/final.gds"

# FROZEN
# Release 4.0 is the power patch's layout in release 3.2's outline, with its
# ports and pin order, and the reset handshake repairs brought in as an ECO
# on it. Every placed cell of the start stays where it was. The exceptions
# are the start's gates that the ECO removes because the moved pins left them
# without a load, as the ECO stage lists them in its report (eco_patch.txt,
# cells removed): the old data gate of the ring's snapshot flag and an
# inverter pair on the writer's clear condition.
[frozen]
start = "build/lp/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_076035_", "rebuffer1557", "rebuffer3316"]
reason = "the start's gates that drove only logic that the repairs replace, removed by the ECO once the moved pins left them without a load"

# ECO SIZE
# Set from the ECO's runs. The gate-level patch adds 16 gates, and repair may
# add a few buffers and size a few cells. No start cell moves.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CCLK_PERIOD = "833", BUFFER_MACRO = "fakeregfile_128x64", RELEASE = "4.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { BUFFER_MACRO = "fakeregfile_128x64" }

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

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
# The chains are quiet in functional operation, and their ends take 450 ps,
# the budget of the buses, as in release 1.0.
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
reason = "held counter snapshot, changed only by a snapshot command and read by the ring only while its synchronized acknowledge toggle shows no command in flight and it does not see the core in reset"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, on the launching tree"
