../../rtl/cpr_sync.sv
../../rtl/cpr_cdc.sv
../bind/cpr_held_set_check.sv
cpr_cdc_tb.sv
