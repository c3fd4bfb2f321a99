# REGISTER DIFF FOR AN ENGINEERING CHANGE
# eqcheck pairs the registers of the netlist before and after the change by name and lists every
# one whose next state differs. It ends with no answer (exit 2) while the new netlist has registers
# without a partner, so the list is taken from its diagnosis, which must leave no point undecided.
# Its inputs are copied into in/ under the real folder, which it requires.
define register_diff
	@mkdir -p $(1)/in
	cp $(2) $(1)/in/before.v
	cp $(3) $(1)/in/after.v
	cd "$$(realpath $(1))"; \
	{ echo "input_paths: [in/before.v, in/after.v]"; echo "verilog_design1_top: $(4)"; echo "verilog_design2_top: $(4)"; \
	  echo "registers: paired"; echo "constants: {scan_en: 0}"; echo "max_reported_differences: 100000"; \
	  echo "threads: $(THREADS)"; echo "budget_wall_s: 1800"; echo "report_json: report.json"; echo "log_file: eqcheck.log"; \
	  echo "liberty_files:"; printf "  - '%s'\n" $(abspath $(5)); } > job.yaml; \
	if $(LEC_RUN) job.yaml > eqcheck.out 2>&1; then status=0; else status=$$?; fi; \
	sed -n '/Verdict: /{s/.*Verdict: /register diff: /;p;q}' eqcheck.out; \
	python3 $(CURDIR)/tools/eco_diff.py report.json $$status differ.txt
endef
