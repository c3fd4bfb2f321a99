# OWN CHECKS OF THE CHANGED TOP
# The changed top is checked as release 1.2's top is, on its own layout, sign-off run and hand-off
# folder. The checks that read both levels take release 1.2's tile with it.
ECO_SIGNOFF := cpr_eco
ECO_HANDOFF := $(HANDOFF)/cpr_eco
ECO_CHECK_FOLDER := $(ECO)/checks

.PHONY: views-top-eco views-eco eco-checks

# TIMING VIEWS AND HAND-OFF
# The hand-off SDC reads the parasitics of the change's own sign-off run.
$(eval $(call top_views,$(ECO)))
views-top-eco: $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/cpr_$(corner).lib)
$(eval $(call handoff_copies,cpr,$(ECO),$(ECO_HANDOFF)))
$(eval $(call content_stamp,$(ECO)/handoff,$(call top_handoff_inputs,$(ECO),$(ECO_SIGNOFF))))
$(eval $(call handoff_constraints,cpr,$(ECO),top,$(ECO_HANDOFF),$(ECO_SIGNOFF)))
$(eval $(call content_stamp,$(ECO)/handoff/check,$(call top_check_inputs,$(ECO_HANDOFF))))
$(eval $(call handoff_check,cpr,$(ECO),$(ECO_HANDOFF)))

views-eco: $(ECO_HANDOFF)/check.rpt
	@ls -l $(ECO_HANDOFF)

# CHECKS
# Each check runs with the top's inputs pointed at the change. The scan netlist comes from the
# change's final database, since its new flops are stitched there, and the four-state bench is the
# patched copy, which also reads HELD. Every check runs, and the target fails if any failed.
ECO_CHECK_SETTINGS := CHECK_TOP_BUILD=$(ECO) CHECK_TOP_SIGNOFF=$(ECO_SIGNOFF) CHECK_TOP_HANDOFF=$(ECO_HANDOFF) \
    CHECK_FOLDER=$(ECO_CHECK_FOLDER) DFT_TOP_NAME=cpr_eco DFT_TOP_DATABASE=$(ECO)/final/cpr.odb \
    DFT_BENCHES=$(ECO_SRC)/tests/dft CLASS_NETLISTS="$(BUILD)/cpr/synth/cpr.v $(ECO)/synth/cpr.v"
ECO_OWN_CHECKS := check-cell-classes check-fanout check-slvt check-geometry check-clock views-eco check-flat check-stages \
    scan-shift-top xcheck-top

eco-checks: eco-sources
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$check || status=1; done; \
	exit $$status
