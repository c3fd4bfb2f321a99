`verilator_config

// The kit's cell models are read only for the clock gate's behaviour, and their timing is not used.
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN

// Products and sums keep their full width in the RTL, and only the rounded bits are read.
lint_off -rule UNUSEDSIGNAL

// Wrappers and packages share files with the names of their modules, not of their packages.
lint_off -rule DECLFILENAME
