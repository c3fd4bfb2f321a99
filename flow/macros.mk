# MACRO POWER VIEW
# The top's IR run charges each delay-line macro exactly 2.5 mW, the specification's figure. The
# kit's view already charges the macro's own internal and leakage power, so sign-off reads a copy
# without them and adds the 2.5 mW on top.
MACRO_VIEWS := $(BUILD)/views
KIT_REGFILE_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

$(MACRO_VIEWS)/fakeregfile_64x64.lib: $(KIT_REGFILE_LIB) scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)/fakeregfile_64x64.lib
