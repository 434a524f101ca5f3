--top piu
--blackboxed-module piu_ingress
--blackboxed-module piu_packer
--blackboxed-module piu_row_band
--blackboxed-module piu_result_band
--blackboxed-module piu_part
--libext .sv
-y rtl
-y models
-y cells
rtl/piu_pkg.sv
rtl/piu.sv
piu_started_check.sv
