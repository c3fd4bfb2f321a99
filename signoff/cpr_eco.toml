include = "signoff/cpr.limits.toml"
design = "designs/$bench.json"
patience = 4

# The bench of the change by default; -D bench=cpr_eco_locked runs release 1.2's locked bench
# unchanged on the same RTL and netlists.
[vars]
bench = "cpr_eco"

# The synthesized netlist is the changed top's, so equiv compares the routed change with it.
[files]
synth = "build/cpr_eco/synth/cpr.v"
def = "build/cpr_eco/final/cpr.def"
gds = "build/cpr_eco/final/cpr.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/final/cpr_tile.gds"
lib = { slow = "build/cpr_tile/views/cpr_tile_slow.lib", fast = "build/cpr_tile/views/cpr_tile_fast.lib", typical = "build/cpr_tile/views/cpr_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, synchronized by two flops in the southwest corner"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "register-port reset pin, synchronized by two flops on reg_clk"

# Each macro is charged exactly 2.5 mW: its view carries no power of its own (flow/macros.mk).
[power]
mode = "func"
macro_mw.fakeregfile_64x64 = 2.5

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.set_req", "u_cdc.set_ack", "u_cdc.stat_req", "u_cdc.stat_ack"]
reason = "request and acknowledge of the settings copy and the status push, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.cdc_rst_n", "u_reset_sync.u_reg_sync.q"]
reason = "each domain's internal reset, seen by the other through a two-flop synchronizer in the crossing, so that a sender keeps or drops its request and waits for the receiver (interface, Resets during a transfer)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.set_hold", "u_cdc.stat_hold"]
reason = "held sets, stable from the request's rise until its acknowledge, and taken only behind the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in this mode, so the tiles' scan flops ignore their SI pins and the scan inputs carry nothing into the clk domain"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 16 bits, and the register map ignores the upper half of every write (Corbridge-CPR interface, Registers)"

# LOCKED BENCH
# The release 1.2 bench, unchanged, beside the bench of the change.
[[extra_bench]]
top = "cpr_tb"
files = ["model/cpr_ref.sv", "tb/cpr_tb.sv"]
plusargs = ["+test=workload", "+test=phase_step", "+test=freq_offset", "+test=gaps", "+test=core_reset", "+test=reg_reset", "+test=status", "+test=collisions", "+test=ranges", "+test=reset_pulse", "+test=stopped_copy", "+test=sparse_valid"]

# ENGINEERING CHANGE GOALS
# Set from the patch's size before its layout (plan, Loop hold): 435 patch cells and up to half as
# many repair buffers, the 414 gates that the sweep finds dead, no start cell resized or moved, and
# the nets of the patch with the router's neighbours.
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

# FROZEN LAYOUT (written by scripts/eco_frozen.py; edit the script, not this table)
# The start is release 1.2's routed top as the build makes it. The power mesh's own layers hold no
# signal wire, so they must be unchanged. The exceptions are the 5 added flops, which join
# the clock tree as new sinks, and the 414 gates of the old cones that the change left dead
# and removed.
[frozen]
start = "build/cpr/final/cpr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_cdc.held$_DFFE_PP_", "u_cdc.set_hold[52]$_DFFE_PP_", "u_cdc.stat_copy[73]$_DFFE_PP_", "u_cdc.stat_hold[73]$_DFFE_PP_", "u_regs.hold$_DFFE_PP_", "_28301_", "_28310_", "_28311_", "_28312_", "_28435_", "_28436_", "_28446_", "_28447_", "_28461_", "_28462_", "_29493_", "_30699_", "_30700_", "_30701_", "_30702_", "_30703_", "_30704_", "_30928_", "_30929_", "_30930_", "_30932_", "_30933_", "_30934_", "_30935_", "_30936_", "_30937_", "_30938_", "_30939_", "_30940_", "_30941_", "_30942_", "_30943_", "_30944_", "_30945_", "_30946_", "_30947_", "_30948_", "_30949_", "_30950_", "_30951_", "_30952_", "_30953_", "_30954_", "_30955_", "_30956_", "_30957_", "_30958_", "_30959_", "_30960_", "_30961_", "_30976_", "_30977_", "_30978_", "_30979_", "_30980_", "_30981_", "_30982_", "_30983_", "_30984_", "_30985_", "_30986_", "_30987_", "_30988_", "_30989_", "_30990_", "_30991_", "_30992_", "_30993_", "_30994_", "_30995_", "_30996_", "_30997_", "_30998_", "_31000_", "_31001_", "_31002_", "_31003_", "_31004_", "_31005_", "_31006_", "_31007_", "_31022_", "_31023_", "_31024_", "_31025_", "_31026_", "_31027_", "_31028_", "_31029_", "_31030_", "_31031_", "_31032_", "_31033_", "_31034_", "_31035_", "_31036_", "_31037_", "_31038_", "_31039_", "_31040_", "_31041_", "_31042_", "_31043_", "_31055_", "_31056_", "_31058_", "_31059_", "_31060_", "_31061_", "_31062_", "_31063_", "_31064_", "_31065_", "_31066_", "_31067_", "_31068_", "_31069_", "_31076_", "_31077_", "_31078_", "_31079_", "_31080_", "_31081_", "_31082_", "_31083_", "_31084_", "_31085_", "_31086_", "_31087_", "_31094_", "_31095_", "_31096_", "_31097_", "_31098_", "_31099_", "_31100_", "_31101_", "_31102_", "_31103_", "_31104_", "_31105_", "_31172_", "_31173_", "_31174_", "_31175_", "_31176_", "_31177_", "_31178_", "_31179_", "_31180_", "_31181_", "_31182_", "_31183_", "_31184_", "_31185_", "_31186_", "_31187_", "_31188_", "_31189_", "_31190_", "_31191_", "_31192_", "_31193_", "_31194_", "_31195_", "_31196_", "_31197_", "_31198_", "_31199_", "_31200_", "_31201_", "_31202_", "_31203_", "_31204_", "_31205_", "_31206_", "_31207_", "_31208_", "_31209_", "_31210_", "_31211_", "_31212_", "_31213_", "_31214_", "_31215_", "_31216_", "_31217_", "_31218_", "_31219_", "_31220_", "_31221_", "_31222_", "_31223_", "_31224_", "_31225_", "_31226_", "_39326_", "_39328_", "_39329_", "_39330_", "_39331_", "_39334_", "_39360_", "_39361_", "load_slew23363", "load_slew23364", "load_slew23740", "load_slew23790", "load_slew23791", "load_slew23792", "load_slew23939", "load_slew23940", "load_slew24029", "load_slew24100", "load_slew24101", "load_slew24102", "load_slew24103", "max_length23738", "max_length23739", "max_length23764", "max_length23941", "max_length23942", "max_length24035", "max_length24073", "max_length24104", "max_length24105", "max_length24106", "max_length24107", "max_length24114", "max_length24115", "rebuffer10921", "rebuffer10930", "rebuffer10931", "rebuffer10932", "rebuffer10935", "rebuffer10936", "rebuffer10948", "rebuffer10979", "rebuffer11011", "rebuffer11012", "rebuffer11013", "rebuffer11014", "rebuffer11015", "rebuffer11016", "rebuffer11017", "rebuffer11018", "rebuffer11019", "rebuffer11034", "rebuffer11036", "rebuffer11041", "rebuffer11042", "rebuffer11043", "rebuffer11044", "rebuffer11045", "rebuffer11074", "rebuffer11075", "rebuffer11081", "rebuffer11082", "rebuffer11083", "rebuffer11084", "rebuffer11085", "rebuffer11086", "rebuffer11087", "rebuffer11088", "rebuffer11089", "rebuffer11090", "rebuffer11091", "rebuffer11092", "rebuffer13106", "rebuffer13107", "rebuffer13108", "rebuffer13109", "rebuffer13110", "rebuffer13113", "rebuffer13114", "rebuffer13117", "rebuffer13120", "rebuffer13121", "rebuffer13124", "rebuffer13127", "rebuffer13128", "rebuffer13130", "rebuffer13137", "rebuffer13138", "rebuffer13139", "rebuffer13142", "rebuffer14702", "rebuffer14703", "rebuffer15009", "rebuffer15012", "rebuffer15013", "rebuffer15157", "rebuffer15161", "rebuffer15163", "rebuffer15164", "rebuffer15166", "rebuffer15168", "rebuffer15173", "rebuffer15176", "rebuffer15181", "rebuffer15186", "rebuffer15187", "rebuffer15190", "rebuffer15209", "rebuffer15211", "rebuffer15214", "rebuffer15218", "rebuffer15219", "rebuffer15220", "rebuffer15225", "rebuffer15228", "rebuffer15245", "rebuffer15246", "rebuffer15247", "rebuffer17223", "rebuffer17224", "rebuffer17500", "rebuffer17517", "rebuffer17519", "rebuffer17525", "rebuffer17686", "rebuffer17687", "rebuffer17689", "rebuffer17694", "rebuffer17702", "rebuffer17703", "rebuffer17705", "rebuffer17706", "rebuffer17707", "rebuffer21267", "rebuffer21734", "rebuffer21744", "rebuffer21780", "rebuffer21781", "rebuffer21782", "rebuffer21800", "rebuffer21815", "rebuffer21817", "rebuffer21847", "rebuffer21848", "rebuffer21849", "rebuffer21855", "rebuffer21886", "rebuffer21887", "rebuffer21930", "rebuffer21931", "rebuffer21932", "rebuffer21933", "rebuffer21934", "rebuffer21935", "rebuffer21937", "rebuffer21938", "rebuffer21939", "rebuffer21942", "rebuffer21943", "rebuffer21945", "rebuffer21947", "rebuffer21948", "rebuffer21949", "rebuffer21951", "rebuffer21952", "rebuffer21957", "rebuffer2217", "rebuffer2218", "rebuffer2219", "rebuffer2221", "rebuffer22270", "rebuffer22271", "rebuffer22272", "rebuffer22273", "rebuffer2229", "rebuffer2230", "rebuffer2240", "rebuffer2244", "rebuffer2245", "rebuffer2247", "rebuffer2248", "rebuffer2252", "rebuffer2254", "rebuffer2258", "rebuffer2262", "rebuffer2268", "rebuffer2278", "rebuffer2280", "rebuffer2281", "rebuffer2284", "rebuffer2289", "rebuffer24278", "rebuffer24279", "rebuffer24320", "rebuffer24331", "rebuffer24332", "rebuffer24333", "rebuffer24334", "rebuffer24335", "rebuffer24336", "rebuffer24337", "rebuffer24417", "rebuffer24418", "rebuffer24450", "rebuffer24451", "rebuffer24452", "rebuffer24453", "rebuffer24454", "rebuffer24455", "rebuffer24480", "rebuffer24481", "rebuffer24482", "rebuffer24483", "rebuffer24484", "rebuffer24485", "rebuffer24486", "rebuffer24515", "rebuffer24553"]
reason = "the loop hold's new flops are new clock sinks, and the gates that only fed the changed registers' old next-state logic were removed (plan, Loop hold)"

