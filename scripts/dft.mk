# SCAN AND RESET CHECKS ON NETLISTS
# Both netlists come from the final databases, which hold the clock-gate swaps, the tree and every
# repair buffer of the layouts that are handed off. Another layout of the same top, with its own
# benches, can take its place under another folder name.
DFT_BUILD ?= $(BUILD)/dft
DFT_TOP_NAME ?= cpr
DFT_TOP_DATABASE ?= $(TOP)/final/cpr.odb
DFT_BENCHES ?= tests/dft
DFT_TOP := $(DFT_BUILD)/$(DFT_TOP_NAME)

# The kit models its RVT cells alone. dff.v repeats flop models of the sequential file.
NETLIST_CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))

.PHONY: scan-shift-tile scan-shift-top xcheck-tile xcheck-top

# NETLISTS FROM THE DATABASES
# Each database gives its netlist and a copy without scan_out for the equivalence check.
$(DFT_BUILD)/cpr_tile/cpr_tile.v $(DFT_BUILD)/cpr_tile/cpr_tile_functional.v &: $(TILE)/final/cpr_tile.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$(@D)/cpr_tile.v $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(DFT_TOP)/cpr.v $(DFT_TOP)/cpr_functional.v &: $(DFT_TOP_DATABASE) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$(@D)/cpr.v $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# The tile's equivalence check in CI reads its placed netlist, which needs no routing.
$(DFT_BUILD)/cpr_tile_place/cpr_tile.v $(DFT_BUILD)/cpr_tile_place/cpr_tile_functional.v &: $(TILE)/place/cpr_tile.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$(@D)/cpr_tile.v $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# The routed top's netlist serves the equivalence check of the final layout.
$(DFT_BUILD)/cpr_final/cpr.v $(DFT_BUILD)/cpr_final/cpr_functional.v &: $(TOP)/final/cpr.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$(@D)/cpr.v $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# SIMULATION COPIES
# The LVT and SLVT cells are renamed to their RVT twins, which have the same function.
$(DFT_BUILD)/%_sim.v: $(DFT_BUILD)/%.v
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $< > $@

# SCAN CHAIN TABLES
$(DFT_BUILD)/cpr_tile/scan_chains.svh: $(DFT_BUILD)/cpr_tile/cpr_tile.v scripts/scan_chains.tcl
	SCAN_NETLISTS="$<" SCAN_TOP=cpr_tile SCAN_TABLE=$@ $(PNR_RUN) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 \
	  || { grep -E '^(scan chains|FAIL)' $(@D)/scan_chains.log; exit 1; }
	@grep -E '^scan chains' $(@D)/scan_chains.log

$(DFT_TOP)/scan_chains.svh: $(DFT_TOP)/cpr.v $(DFT_BUILD)/cpr_tile/cpr_tile.v scripts/scan_chains.tcl
	SCAN_NETLISTS="$(filter %.v,$^)" SCAN_TOP=cpr SCAN_TABLE=$@ $(PNR_RUN) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 \
	  || { grep -E '^(scan chains|FAIL)' $(@D)/scan_chains.log; exit 1; }
	@grep -E '^scan chains' $(@D)/scan_chains.log

# NETLIST SIMULATION
# A failed run shows its own report lines, or the end of its log when it stopped before them.
define simulate
	$(SIM_RUN) +nospecify $(2) $(3) $(addprefix -v ,$(NETLIST_CELL_MODELS)) > $(1) 2>&1 \
	  || { grep -E '^(scan shift|reset x|FAIL)' $(1) || tail -n 20 $(1); exit 1; }
	@grep -E '^PASS' $(1)
endef

# SCAN SHIFT
scan-shift-tile: $(DFT_BUILD)/cpr_tile/scan_chains.svh $(DFT_BUILD)/cpr_tile/cpr_tile_sim.v
	$(call simulate,$(DFT_BUILD)/cpr_tile/scan_shift.log,+incdir+$(DFT_BUILD)/cpr_tile,$(DFT_BENCHES)/scan_shift_tb.sv $(DFT_BUILD)/cpr_tile/cpr_tile_sim.v)

scan-shift-top: $(DFT_TOP)/scan_chains.svh $(DFT_TOP)/cpr_sim.v $(DFT_BUILD)/cpr_tile/cpr_tile_sim.v
	$(call simulate,$(DFT_TOP)/scan_shift.log,+incdir+$(DFT_TOP) +define+TOP_LEVEL,$(DFT_BENCHES)/scan_shift_tb.sv $(filter %_sim.v,$^) $(MACRO_MODELS))

# RESET FROM UNKNOWN
xcheck-tile: $(DFT_BUILD)/cpr_tile/cpr_tile_sim.v
	$(call simulate,$(DFT_BUILD)/cpr_tile/reset_x.log,,$(DFT_BENCHES)/reset_x_tb.sv $<)

xcheck-top: $(DFT_TOP)/cpr_sim.v $(DFT_BUILD)/cpr_tile/cpr_tile_sim.v
	$(call simulate,$(DFT_TOP)/reset_x.log,+define+TOP_LEVEL,$(DFT_BENCHES)/reset_x_tb.sv $^ $(MACRO_MODELS))
