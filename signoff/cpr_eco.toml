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
except = ["u_cdc.held$_DFFE_PP_", "u_cdc.set_hold[52]$_DFFE_PP_", "u_cdc.stat_copy[73]$_DFFE_PP_", "u_cdc.stat_hold[73]$_DFFE_PP_", "u_regs.hold$_DFFE_PP_", "_28459_", "_28460_", "_28464_", "_28465_", "_28466_", "_28467_", "_28477_", "_28479_", "_28480_", "_28481_", "_28890_", "_28891_", "_30364_", "_30382_", "_30384_", "_30386_", "_30389_", "_30391_", "_30392_", "_30393_", "_30396_", "_30397_", "_30399_", "_30400_", "_30401_", "_30403_", "_30404_", "_30405_", "_30407_", "_30408_", "_30409_", "_30410_", "_30411_", "_30412_", "_30414_", "_30416_", "_30417_", "_30418_", "_30419_", "_30420_", "_30421_", "_30422_", "_30423_", "_30424_", "_30425_", "_30426_", "_30427_", "_30428_", "_30429_", "_30430_", "_30431_", "_30432_", "_30433_", "_30434_", "_30435_", "_30436_", "_30437_", "_30438_", "_30460_", "_30462_", "_30463_", "_30464_", "_30465_", "_30467_", "_30468_", "_30469_", "_30470_", "_30472_", "_30473_", "_30474_", "_30475_", "_30477_", "_30478_", "_30480_", "_30481_", "_30482_", "_30483_", "_30484_", "_30485_", "_30486_", "_30487_", "_30488_", "_30489_", "_30490_", "_30491_", "_30492_", "_30493_", "_30494_", "_30495_", "_30496_", "_30497_", "_30498_", "_30499_", "_30505_", "_30523_", "_30524_", "_30526_", "_30527_", "_30529_", "_30530_", "_30532_", "_30533_", "_30535_", "_30536_", "_30537_", "_30539_", "_30540_", "_30541_", "_30542_", "_30543_", "_30544_", "_30545_", "_30546_", "_30547_", "_30548_", "_30549_", "_30550_", "_30570_", "_30571_", "_30575_", "_30577_", "_30579_", "_30581_", "_30583_", "_30585_", "_30586_", "_30587_", "_30588_", "_30589_", "_30590_", "_30591_", "_30605_", "_30607_", "_30609_", "_30611_", "_30613_", "_30615_", "_30616_", "_30617_", "_30618_", "_30619_", "_30620_", "_30621_", "_30635_", "_30637_", "_30639_", "_30641_", "_30643_", "_30645_", "_30646_", "_30647_", "_30648_", "_30649_", "_30650_", "_30651_", "_30754_", "_30755_", "_30756_", "_30757_", "_30759_", "_30760_", "_30761_", "_30762_", "_30763_", "_30764_", "_30765_", "_30766_", "_30767_", "_30768_", "_30769_", "_30770_", "_30771_", "_30772_", "_30773_", "_30774_", "_30775_", "_30776_", "_30777_", "_30778_", "_30779_", "_30780_", "_30781_", "_30782_", "_30783_", "_30784_", "_30785_", "_30786_", "_30787_", "_30788_", "_30789_", "_30790_", "_30791_", "_30792_", "_30793_", "_30794_", "_30795_", "_30796_", "_30797_", "_30798_", "_30799_", "_30800_", "_30801_", "_30802_", "_30803_", "_30804_", "_30805_", "_30806_", "_30807_", "_39636_", "_39637_", "_39638_", "_39639_", "_39640_", "_39641_", "load_slew61525", "load_slew61526", "load_slew61527", "load_slew61528", "load_slew61529", "load_slew61530", "load_slew61531", "load_slew61532", "load_slew61533", "load_slew61536", "load_slew61538", "load_slew61539", "load_slew61540", "load_slew61541", "load_slew61543", "load_slew61544", "load_slew61545", "load_slew61546", "load_slew61548", "load_slew61549", "load_slew61551", "load_slew61552", "load_slew61553", "load_slew61554", "load_slew61555", "load_slew66290", "load_slew66291", "load_slew66292", "load_slew66295", "load_slew66296", "load_slew66298", "load_slew66299", "load_slew66300", "load_slew66301", "load_slew66303", "load_slew66306", "load_slew66307", "load_slew66316", "load_slew66317", "load_slew66320", "load_slew67381", "load_slew67742", "load_slew67743", "load_slew67744", "load_slew67807", "load_slew67818", "load_slew67849", "load_slew68425", "load_slew68529", "load_slew68530", "load_slew68531", "load_slew68532", "load_slew68533", "load_slew68534", "load_slew68535", "load_slew68536", "load_slew68537", "load_slew68538", "load_slew68544", "load_slew68547", "load_slew68548", "load_slew68550", "load_slew68551", "load_slew68552", "load_slew68554", "load_slew68557", "load_slew68566", "max_length66297", "max_length67385", "max_length67761", "max_length67762", "max_length67763", "max_length67764", "max_length67765", "max_length67774", "max_length67775", "max_length67776", "max_length67777", "max_length67778", "max_length67779", "max_length67780", "max_length67781", "max_length68423", "max_length68424", "max_length68427", "max_length68428", "max_length68549", "max_length68555", "max_length68556", "max_length68558", "rebuffer69062", "rebuffer69063", "rebuffer69800", "rebuffer69827", "rebuffer69828", "rebuffer69829", "rebuffer69830", "rebuffer69867", "rebuffer69868", "rebuffer69869", "rebuffer69870", "rebuffer69871", "rebuffer69872", "rebuffer69873", "rebuffer69874", "rebuffer69875", "rebuffer69876", "rebuffer69877", "rebuffer69878", "rebuffer69879", "rebuffer69880", "rebuffer69881", "rebuffer69882", "rebuffer69883", "rebuffer69884", "rebuffer69885", "rebuffer69886", "rebuffer69887", "rebuffer69888", "rebuffer69889", "rebuffer69890", "rebuffer69891", "rebuffer69892", "rebuffer69893", "rebuffer69894", "rebuffer69895", "rebuffer69896", "rebuffer69897", "rebuffer69898", "remap70356", "remap70357"]
reason = "the loop hold's new flops are new clock sinks, and the gates that only fed the changed registers' old next-state logic were removed (plan, Loop hold)"

