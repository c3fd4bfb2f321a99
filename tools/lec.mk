# EQUIVALENCE
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so each job runs in the
# real folder behind the build link, with its inputs in in/. Only exit 0 passes.
LEC_BUILD ?= $(BUILD)/lec
LEC_LIBRARIES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*))
REGFILE_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
# The routed netlist also holds the layout's SLVT cells.
LEC_FINAL_LIBRARIES = $(LEC_LIBRARIES) $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

.PHONY: lec-tile lec-top lec-top-final lec-eco-final

# REFERENCES
# The RTL ties scan_out low and the layout drives it from the chains, so it is left out of both sides.
$(LEC_BUILD)/cpr_tile/in/ref.v: $(TILE_RTL) tools/lec.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top cpr_tile $(addprefix --lib ,$(LEC_LIBRARIES)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(TILE_RTL) > $(LEC_BUILD)/cpr_tile/ref.log 2>&1

$(LEC_BUILD)/cpr/in/ref.v: $(TOP_RTL) tools/lec.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top cpr $(addprefix --lib ,$(LEC_LIBRARIES) $(REGFILE_LIBRARY)) --blackbox cpr_tile \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(TOP_RTL) > $(LEC_BUILD)/cpr/ref.log 2>&1

# NETLISTS AND HINTS
# Each netlist comes with the inner stages of the synthesis run that it was built from, which the
# checker follows as hints. Without them the sums of the nine-lane tile stayed undecided (exit 2).
$(LEC_BUILD)/cpr_tile/in/netlist.v: $(DFT_BUILD)/cpr_tile_place/cpr_tile_functional.v $(TILE)/synth/stages/hints.lec
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(TILE)/synth/stages $(@D)/stages
	cp $< $@

$(LEC_BUILD)/cpr/in/netlist.v: $(DFT_BUILD)/cpr/cpr_functional.v $(TOP)/synth/stages/hints.lec
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(TOP)/synth/stages $(@D)/stages
	cp $< $@

# The routed top is checked against the same reference, in a folder of its own.
$(LEC_BUILD)/cpr_final/in/ref.v: $(LEC_BUILD)/cpr/in/ref.v
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes

# The stages name the tile without defining it, so each copy gets the reference's box of the tile;
# without it no stage is read, and the routed netlist left 127 points undecided (exit 2).
$(LEC_BUILD)/cpr_final/in/netlist.v: $(DFT_BUILD)/cpr_final/cpr_functional.v $(TOP)/synth/stages/hints.lec $(LEC_BUILD)/cpr_final/in/ref.v
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(TOP)/synth/stages $(@D)/stages
	for stage in $(@D)/stages/*.v; do cat $(@D)/ref.v.boxes >> $$stage; done
	cp $< $@

$(TILE)/synth/stages/hints.lec $(TOP)/synth/stages/hints.lec:
	@echo "FAIL equivalence: synthesis wrote no stages in $(@D)"
	@exit 1

# JOBS
# The job file gets the libraries from the kit in place.
define equivalence
	cd "$$(realpath $(LEC_BUILD)/$(1))"; \
	{ cat $(CURDIR)/tools/$(or $(3),lec_$(1)).yaml; echo "liberty_files:"; printf "  - '%s'\n" $(2); } > job.yaml; \
	if $(LEC_RUN) job.yaml > eqcheck.out 2>&1; then status=0; else status=$$?; fi; \
	sed -n '/Found difference for/{p;q}' eqcheck.out; \
	sed -n '/Verdict: /{s/.*Verdict: /eqcheck $(1): /;p;q}' eqcheck.out; \
	if [ $$status -eq 0 ]; then echo "PASS equivalence $(1)"; else echo "FAIL equivalence $(1): exit $$status"; exit 1; fi
endef

lec-tile: $(LEC_BUILD)/cpr_tile/in/ref.v $(LEC_BUILD)/cpr_tile/in/netlist.v tools/lec_cpr_tile.yaml
	@$(call equivalence,cpr_tile,$(LEC_LIBRARIES))

lec-top-final: $(LEC_BUILD)/cpr_final/in/ref.v $(LEC_BUILD)/cpr_final/in/netlist.v tools/lec_cpr.yaml
	@$(call equivalence,cpr_final,$(LEC_FINAL_LIBRARIES) $(REGFILE_LIBRARY),lec_cpr)

lec-top: $(LEC_BUILD)/cpr/in/ref.v $(LEC_BUILD)/cpr/in/netlist.v tools/lec_cpr.yaml
	@$(call equivalence,cpr,$(LEC_LIBRARIES) $(REGFILE_LIBRARY))

# CHANGED TOP OF RELEASE 1.3
# The routed change is checked against the patched RTL, with the hints of the changed top's
# synthesis, in the same way as the routed top of release 1.2.
$(LEC_BUILD)/cpr_eco/in/ref.v: $(ECO_SRC)/patched tools/lec.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top cpr $(addprefix --lib ,$(LEC_LIBRARIES) $(REGFILE_LIBRARY)) --blackbox cpr_tile \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(ECO_RTL) > $(LEC_BUILD)/cpr_eco/ref.log 2>&1

$(LEC_BUILD)/cpr_eco/netlist/cpr_functional.v: $(ECO)/final/cpr.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$(@D)/cpr.v $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(LEC_BUILD)/cpr_eco/in/netlist.v: $(LEC_BUILD)/cpr_eco/netlist/cpr_functional.v $(ECO)/synth/cpr.v $(LEC_BUILD)/cpr_eco/in/ref.v
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(ECO)/synth/stages $(@D)/stages
	for stage in $(@D)/stages/*.v; do cat $(@D)/ref.v.boxes >> $$stage; done
	cp $< $@

lec-eco-final: $(LEC_BUILD)/cpr_eco/in/ref.v $(LEC_BUILD)/cpr_eco/in/netlist.v tools/lec_cpr.yaml
	@$(call equivalence,cpr_eco,$(LEC_FINAL_LIBRARIES) $(REGFILE_LIBRARY),lec_cpr)
