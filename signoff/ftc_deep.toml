include = "signoff/ftc_deep.limits.toml"
design = "deep/design.json"

[files]
synth = "build/deep/synth/ftc.v"
def = "build/deep/pnr/final.def"
gds = "build/deep/pnr/final.gds"

# FROZEN
# The derivative is built from its RTL in an outline of its own, with the
# ports and pin order of release 2.0 spread over its longer edges.
[frozen]
start = "build/grade/pnr/final.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 is release 2.0 with a 32-flit buffer, so the chip's top keeps its ports and pin order and only the outline and pin places change"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CCLK_PERIOD = "833", BUFFER_MACRO = "fakeregfile_128x64" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { BUFFER_MACRO = "fakeregfile_128x64" }

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Release 2.0's layout, which the frozen check reads, holds the 64-word
# macro. The derivative has none.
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
reason = "held counter snapshot, read by the ring only while its synchronized acknowledge toggle shows no command in flight"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, on the launching tree"
