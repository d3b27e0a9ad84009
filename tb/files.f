model/dms_model_pkg.sv
tb/dms_stimulus_pkg.sv
tb/dms_axi_checker.sv
tb/dms_tb.sv
