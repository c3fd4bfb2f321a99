include = "signoff/cpr.limits.toml"
design = "designs/cpr.json"
patience = 4

[files]
synth = "build/cpr/synth/cpr.v"
def = "build/cpr/final/cpr.def"
gds = "build/cpr/final/cpr.gds"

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

# LAYOUT GOALS
# Set before the layout of release 1.4 from release 1.2's routed top (plan, Sizes and margins, Cell
# goals): its own cells less the hold buffers that the planned skew and the chain order spare, and
# its power less theirs. The hold buffers themselves are counted by make check-cell-classes.
[[goal]]
figure = "placed_cells"
max = 45000

[[goal]]
figure = "power_mw"
max = 224.0
