../../rtl/cpr_sync.sv
../../rtl/cpr_cdc.sv
cpr_cdc_tb.sv
