include = "signoff/ftc_deep_lp.limits.toml"
design = "eco/handshake/design.json"

[files]
synth = "build/handshake/synth/ftc.v"
def = "build/handshake/pnr/final.def"
gds = "build/handshake/pnr/final.gds"

# FROZEN
# Release 4.0 is the power patch's layout in release 3.2's outline, with its
# ports and pin order, and the reset handshake repairs brought in as an ECO
# on it. Every placed cell of the start stays where it was. The exceptions
# are the start's gates that the ECO removes because the copied cones left
# them without a load, as the ECO stage lists them in its report
# (eco_patch.txt, cells removed).
[frozen]
start = "build/lp/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_056604_",
    "_056927_",
    "_056928_",
    "_057033_",
    "_057037_",
    "_057059_",
    "_057060_",
    "_057061_",
    "_057062_",
    "_057063_",
    "_057064_",
    "_057065_",
    "_057066_",
    "_057068_",
    "_057069_",
    "_057070_",
    "_057071_",
    "_057072_",
    "_057073_",
    "_057637_",
    "_060634_",
    "_064092_",
    "_064100_",
    "_064101_",
    "_064108_",
    "_064242_",
    "_064243_",
    "_064244_",
    "_064245_",
    "_064246_",
    "_064248_",
    "_064250_",
    "_064251_",
    "_064252_",
    "_064253_",
    "_064260_",
    "_064261_",
    "_064262_",
    "_064263_",
    "_064264_",
    "_064265_",
    "_064266_",
    "_064267_",
    "_064268_",
    "_064269_",
    "_064270_",
    "_064271_",
    "_064272_",
    "_064273_",
    "_064274_",
    "_064275_",
    "_064276_",
    "_064277_",
    "_064278_",
    "_064279_",
    "_064280_",
    "_064281_",
    "_064282_",
    "_064283_",
    "_064284_",
    "_064285_",
    "_064286_",
    "_064287_",
    "_064288_",
    "_064289_",
    "_064290_",
    "_064291_",
    "_064292_",
    "_064293_",
    "_064294_",
    "_064295_",
    "_064296_",
    "_064297_",
    "_064298_",
    "_064299_",
    "_064300_",
    "_064301_",
    "_064302_",
    "_064303_",
    "_064304_",
    "_064305_",
    "_064306_",
    "_064307_",
    "_064308_",
    "_064463_",
    "_064464_",
    "_064465_",
    "_064466_",
    "_064467_",
    "_064468_",
    "_064469_",
    "_064470_",
    "_064471_",
    "_064472_",
    "_064473_",
    "_064474_",
    "_064478_",
    "_064479_",
    "_064480_",
    "_064481_",
    "_064482_",
    "_064483_",
    "_064484_",
    "_064485_",
    "_064486_",
    "_064487_",
    "_064488_",
    "_064489_",
    "_064490_",
    "_064491_",
    "_064492_",
    "_064493_",
    "_064494_",
    "_064495_",
    "_064496_",
    "_064497_",
    "_064498_",
    "_064499_",
    "_064500_",
    "_064501_",
    "_064502_",
    "_064503_",
    "_064504_",
    "_064505_",
    "_064506_",
    "_064507_",
    "_064508_",
    "_064509_",
    "_064510_",
    "_064511_",
    "_064512_",
    "_064513_",
    "_064514_",
    "_064515_",
    "_064534_",
    "_064535_",
    "_064536_",
    "_064537_",
    "_064538_",
    "_064539_",
    "_064540_",
    "_064541_",
    "_064542_",
    "_064543_",
    "_064544_",
    "_064545_",
    "_064546_",
    "_064547_",
    "_064548_",
    "_064549_",
    "_064550_",
    "_064551_",
    "_064552_",
    "_064553_",
    "_064554_",
    "_064555_",
    "_064556_",
    "_064557_",
    "_065310_",
    "_065414_",
    "_065415_",
    "_065432_",
    "_065433_",
    "_065434_",
    "_065435_",
    "_065436_",
    "_065437_",
    "_065438_",
    "_065439_",
    "_065440_",
    "_065441_",
    "_065442_",
    "_065443_",
    "_065444_",
    "_065445_",
    "_065452_",
    "_065453_",
    "_065454_",
    "_065455_",
    "_065456_",
    "_065457_",
    "_065458_",
    "_065461_",
    "_065462_",
    "_065463_",
    "_065464_",
    "_065465_",
    "_065467_",
    "_065468_",
    "_065469_",
    "_065470_",
    "_065471_",
    "_065568_",
    "_065569_",
    "_065570_",
    "_065571_",
    "_065573_",
    "_065574_",
    "_065576_",
    "_065577_",
    "_065578_",
    "_065580_",
    "_065581_",
    "_065582_",
    "_065583_",
    "_065584_",
    "_065585_",
    "_065639_",
    "_065640_",
    "_065641_",
    "_065642_",
    "_065643_",
    "_065644_",
    "_065645_",
    "_065646_",
    "_065647_",
    "_065648_",
    "_065649_",
    "_065650_",
    "_065651_",
    "_065652_",
    "_065653_",
    "_065654_",
    "_065655_",
    "_065656_",
    "_065657_",
    "_065658_",
    "_065659_",
    "_065660_",
    "_065661_",
    "_065662_",
    "_065663_",
    "_065664_",
    "_065665_",
    "_065666_",
    "_065667_",
    "_065668_",
    "_065669_",
    "_065670_",
    "_065677_",
    "_065678_",
    "_065679_",
    "_065680_",
    "_065681_",
    "_065682_",
    "_065683_",
    "_065684_",
    "_065685_",
    "_065686_",
    "_065687_",
    "_065688_",
    "_065690_",
    "_065691_",
    "_065692_",
    "_065693_",
    "_065699_",
    "_065702_",
    "_065703_",
    "_065707_",
    "_073623_",
    "_073624_",
    "_073625_",
    "_073626_",
    "_073627_",
    "_073628_",
    "_073629_",
    "_073630_",
    "_073631_",
    "_074091_",
    "_074092_",
    "_074093_",
    "_075962_",
    "_075963_",
    "_075973_",
    "_075974_",
    "_075975_",
    "_075976_",
    "_075978_",
    "_075979_",
    "_075983_",
    "_076035_",
    "_076222_",
    "_076223_",
    "_076224_",
    "_076225_",
    "_076254_",
    "_076288_",
    "_076289_",
    "_076290_",
    "_076291_",
    "_076292_",
    "_076293_",
    "_076294_",
    "_076295_",
    "_076296_",
    "_076297_",
    "_076298_",
    "_076299_",
    "_076300_",
    "_076301_",
    "_076302_",
    "_076303_",
    "_076304_",
    "_076305_",
    "_076306_",
    "_076307_",
    "_076308_",
    "_076309_",
    "_076310_",
    "_076311_",
    "_076312_",
    "_076313_",
    "_076314_",
    "_076315_",
    "_076316_",
    "_076317_",
    "_076318_",
    "_076319_",
    "_076320_",
    "_076321_",
    "_076322_",
    "_076323_",
    "_076324_",
    "_076325_",
    "_076326_",
    "_076327_",
    "_076328_",
    "_076329_",
    "_076330_",
    "_076331_",
    "_076332_",
    "_076333_",
    "_076334_",
    "_076335_",
    "_076336_",
    "_076337_",
    "_076338_",
    "_076339_",
    "_076340_",
    "_076341_",
    "_076342_",
    "_076343_",
    "_076344_",
    "_076345_",
    "_076346_",
    "_076347_",
    "_076348_",
    "_076349_",
    "_076350_",
    "_076351_",
    "_076352_",
    "_076353_",
    "_076354_",
    "_076355_",
    "_076356_",
    "_076357_",
    "_076358_",
    "_076359_",
    "_076360_",
    "_076361_",
    "_076362_",
    "_076363_",
    "_076364_",
    "_076365_",
    "_076366_",
    "_076367_",
    "_076368_",
    "_076446_",
    "_076447_",
    "_076448_",
    "_076449_",
    "_076450_",
    "_076451_",
    "_076452_",
    "_076453_",
    "_076454_",
    "_076455_",
    "_076456_",
    "_076457_",
    "_076458_",
    "_076459_",
    "_076460_",
    "_076461_",
    "_076462_",
    "_076463_",
    "_076464_",
    "_076465_",
    "_076466_",
    "_076467_",
    "_076468_",
    "_076469_",
    "_076470_",
    "_076471_",
    "_076472_",
    "_076473_",
    "_076474_",
    "_076475_",
    "_076476_",
    "_076477_",
    "_076478_",
    "_076479_",
    "_076480_",
    "_076481_",
    "_076482_",
    "_076483_",
    "_076484_",
    "_076485_",
    "_076486_",
    "_076487_",
    "_076488_",
    "_076489_",
    "_076490_",
    "_076491_",
    "_076492_",
    "_076493_",
    "_076494_",
    "_076495_",
    "_076496_",
    "_076497_",
    "_076498_",
    "_076499_",
    "_076500_",
    "_076507_",
    "_076659_",
    "_076680_",
    "_076681_",
    "_076682_",
    "_076683_",
    "_076684_",
    "_076685_",
    "_076686_",
    "_076687_",
    "_076688_",
    "_076689_",
    "_076690_",
    "_076691_",
    "_076692_",
    "_080679_",
    "_080684_",
    "_080685_",
    "_080686_",
    "_080694_",
    "_080695_",
    "_080696_",
    "_080697_",
    "_080698_",
    "_080699_",
    "_080700_",
    "_080701_",
    "_080702_",
    "_080703_",
    "_080704_",
    "_080705_",
    "_080706_",
    "_080707_",
    "_080708_",
    "_080709_",
    "_080710_",
    "_080711_",
    "_080712_",
    "_080713_",
    "fanout5251",
    "fanout5519",
    "fanout5520",
    "fanout5521",
    "fanout5522",
    "fanout6182",
    "fanout6199",
    "rebuffer1548",
    "rebuffer1551",
    "rebuffer1553",
    "rebuffer1554",
    "rebuffer1555",
    "rebuffer1556",
    "rebuffer1557",
    "rebuffer1865",
    "rebuffer1915",
    "rebuffer3006",
    "rebuffer3081",
    "rebuffer3134",
    "rebuffer3136",
    "rebuffer3137",
    "rebuffer3312",
    "rebuffer3316",
    "rebuffer4",
    "rebuffer5",
    "rebuffer6340",
    "rebuffer6487",
    "rebuffer6506",
    "rebuffer6514",
    "rebuffer6517",
    "rebuffer6524",
    "rebuffer6540",
    "rebuffer6570",
    "rebuffer6571",
    "rebuffer6572",
    "rebuffer7192",
    "rebuffer7193",
    "remap6780",
    "remap7046",
    "remap7047",
    "remap7138",
    "remap7139",
    "remap7140",
    "remap7161",
    "remap7162",
    "remap7163",
    "remap7164",
]
reason = "the start's gates that drove only the old logic of the changed registers, removed by the ECO once the copied cones left them without a load"

# ECO SIZE
# Set from the first ECO runs. Whole fan-in cones are copied where the
# start has no gate for gate match, so the ring's read data and the core's
# settings registers take most of the cells, and the start's cones that
# they replace are removed. Hold repair may size one cell of the start.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 550

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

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
