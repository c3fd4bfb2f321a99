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
reason = "each domain's internal reset, seen by the other through a two-flop synchronizer in the crossing: a sender starts a transfer only with the receiver seen running, a receiver takes one only with the sender seen running at two edges, and a request falls unanswered only after a joint reset of 4 reg_clk or 16 clk edges (interface, Resets during a transfer)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.set_hold", "u_cdc.stat_hold"]
reason = "held sets, reloaded only at the request's rise with the synchronized acknowledge low, which follows the receiver seeing the last request fall, stable until the acknowledge, and taken only behind the synchronized request"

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

# LAYOUT GOALS
# The goals of the top that the change starts from (plan, Sizes and margins, Cell goals) hold for the
# changed top too; its own power must stay under release 1.3's 226.5 mW.
[[goal]]
figure = "placed_cells"
max = 45000

[[goal]]
figure = "power_mw"
max = 224.0

# FROZEN LAYOUT (written by scripts/eco_frozen.py; edit the script, not this table)
# The start is the top's routed layout as the build makes it. The power mesh's own layers hold no
# signal wire, so they must be unchanged. The exceptions are the 5 added flops, which join
# the clock tree as new sinks, and the 345 gates of the old cones that the change left dead
# and removed.
[frozen]
start = "build/cpr/final/cpr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_cdc.held$_DFFE_PP_", "u_cdc.set_hold[52]$_DFFE_PP_", "u_cdc.stat_copy[73]$_DFFE_PP_", "u_cdc.stat_hold[73]$_DFFE_PP_", "u_regs.hold$_DFFE_PP_", "_28301_", "_28310_", "_28311_", "_28312_", "_28435_", "_28436_", "_28446_", "_28447_", "_28461_", "_28462_", "_30699_", "_30700_", "_30701_", "_30702_", "_30703_", "_30704_", "_30928_", "_30929_", "_30930_", "_30932_", "_30933_", "_30934_", "_30935_", "_30936_", "_30937_", "_30938_", "_30939_", "_30940_", "_30941_", "_30942_", "_30943_", "_30944_", "_30945_", "_30946_", "_30947_", "_30948_", "_30949_", "_30950_", "_30951_", "_30952_", "_30953_", "_30954_", "_30955_", "_30956_", "_30957_", "_30958_", "_30959_", "_30960_", "_30961_", "_30976_", "_30977_", "_30978_", "_30979_", "_30980_", "_30981_", "_30982_", "_30983_", "_30984_", "_30985_", "_30986_", "_30987_", "_30988_", "_30989_", "_30990_", "_30991_", "_30992_", "_30993_", "_30994_", "_30995_", "_30996_", "_30997_", "_30998_", "_31000_", "_31001_", "_31002_", "_31003_", "_31004_", "_31005_", "_31006_", "_31007_", "_31022_", "_31023_", "_31024_", "_31025_", "_31026_", "_31027_", "_31028_", "_31029_", "_31030_", "_31031_", "_31032_", "_31033_", "_31034_", "_31035_", "_31036_", "_31037_", "_31038_", "_31039_", "_31040_", "_31041_", "_31042_", "_31043_", "_31055_", "_31056_", "_31058_", "_31059_", "_31060_", "_31061_", "_31062_", "_31063_", "_31064_", "_31065_", "_31066_", "_31067_", "_31068_", "_31069_", "_31076_", "_31077_", "_31078_", "_31079_", "_31080_", "_31081_", "_31082_", "_31083_", "_31084_", "_31085_", "_31086_", "_31087_", "_31094_", "_31095_", "_31096_", "_31097_", "_31098_", "_31099_", "_31100_", "_31101_", "_31102_", "_31103_", "_31104_", "_31105_", "_31172_", "_31173_", "_31174_", "_31175_", "_31176_", "_31177_", "_31178_", "_31179_", "_31180_", "_31181_", "_31182_", "_31183_", "_31184_", "_31185_", "_31186_", "_31187_", "_31188_", "_31189_", "_31190_", "_31191_", "_31192_", "_31193_", "_31194_", "_31195_", "_31196_", "_31197_", "_31198_", "_31199_", "_31200_", "_31201_", "_31202_", "_31203_", "_31204_", "_31205_", "_31206_", "_31207_", "_31208_", "_31209_", "_31210_", "_31211_", "_31212_", "_31213_", "_31214_", "_31215_", "_31216_", "_31217_", "_31218_", "_31219_", "_31220_", "_31221_", "_31222_", "_31223_", "_31224_", "_31225_", "_31226_", "_39326_", "_39328_", "_39329_", "_39330_", "_39331_", "_39334_", "_39360_", "_39361_", "load_slew67585", "load_slew67586", "load_slew67587", "load_slew67588", "load_slew67589", "load_slew67590", "load_slew67591", "load_slew67592", "load_slew67593", "load_slew67595", "load_slew67596", "load_slew67597", "load_slew67598", "load_slew67599", "load_slew67600", "load_slew67601", "load_slew67602", "load_slew67603", "load_slew67605", "load_slew67607", "load_slew67608", "load_slew67610", "load_slew67611", "load_slew67612", "load_slew67614", "load_slew67615", "load_slew67616", "load_slew67617", "load_slew67618", "load_slew67619", "load_slew67620", "load_slew67621", "load_slew67622", "load_slew67623", "load_slew67624", "load_slew67625", "load_slew67626", "load_slew67628", "load_slew67629", "load_slew67632", "load_slew67634", "load_slew72226", "load_slew72230", "load_slew72281", "load_slew72282", "load_slew72284", "load_slew72286", "load_slew72287", "load_slew72288", "load_slew72290", "load_slew72294", "load_slew72297", "load_slew72298", "load_slew72299", "load_slew72305", "load_slew72317", "load_slew72324", "load_slew72327", "load_slew72331", "load_slew73684", "load_slew73775", "load_slew73776", "load_slew73777", "load_slew73778", "load_slew73779", "load_slew73780", "load_slew73781", "load_slew73782", "load_slew73783", "load_slew73784", "load_slew73785", "load_slew73786", "load_slew73787", "load_slew73788", "load_slew73789", "load_slew73801", "load_slew73810", "load_slew74354", "load_slew74409", "load_slew74416", "load_slew74417", "load_slew74434", "load_slew74435", "load_slew74436", "load_slew74437", "load_slew74440", "load_slew74441", "load_slew74450", "load_slew74451", "load_slew74452", "load_slew74453", "load_slew74463", "load_slew74464", "load_slew74465", "load_slew74466", "load_slew74470", "load_slew74471", "load_slew74480", "load_slew74481", "load_slew74482", "load_slew74483", "max_length72231", "max_length72293", "max_length72309", "max_length72312", "max_length72315", "max_length72316", "max_length74329", "max_length74333", "max_length74336", "max_length74340", "max_length74462", "max_length74467", "rebuffer74914", "rebuffer75546", "rebuffer75614", "rebuffer75615", "rebuffer75616", "rebuffer75617", "rebuffer75618", "rebuffer75619", "rebuffer75620", "rebuffer75621", "rebuffer75622", "rebuffer75623", "rebuffer75624", "rebuffer75625", "rebuffer75668", "rebuffer75669", "rebuffer75670", "rebuffer75671", "rebuffer75672", "rebuffer75673", "rebuffer75674", "rebuffer75675", "rebuffer75676", "rebuffer75677", "rebuffer75678", "rebuffer75679", "rebuffer75680", "rebuffer75681", "rebuffer75815"]
reason = "the loop hold's new flops are new clock sinks, and the gates that only fed the changed registers' old next-state logic were removed (plan, Loop hold)"

