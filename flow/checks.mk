# FLOW CHECKS
# The placed design must have every endpoint constrained, every constraint matched, every macro
# legal and every supply pin connected. An SDC name that matches nothing is only a warning in the
# timer, so the log is searched for it.
define flow_checks
	CHECK_CONFIG=$(1) CHECK_DEF=$(2) openroad -no_init -no_splash -exit flow/checks.tcl > $(3) 2>&1
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(3); then echo "FAIL: a constraint matches nothing"; exit 1; fi
	@grep -E 'FLOW CHECKS|macros checked' $(3)
endef

.PHONY: check-flow-tile check-flow-top
check-flow-tile: $(TILE)/place/cpr_tile.odb
	$(call flow_checks,flow/tile/config.tcl,$(TILE)/place/cpr_tile.def,$(TILE)/place/checks.log)

check-flow-top: $(TOP)/place/cpr.odb
	$(call flow_checks,flow/top/config.tcl,$(TOP)/place/cpr.def,$(TOP)/place/checks.log)

# TILE SUPPLY LANDINGS
# The tile's IR run is fed where the top's mesh lands on its M5 pins. The generated list is
# committed, and this rule renews it from the top's floorplan.
.PHONY: tile-landings
tile-landings: $(TOP)/floorplan/cpr.odb $(TILE)/views/cpr_tile.lef
	python3 scripts/tile_supply_landings.py $(TOP)/floorplan/cpr.def $(TILE)/views/cpr_tile.lef signoff/cpr_tile_power.toml
