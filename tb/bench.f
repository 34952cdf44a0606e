tb/fbc_tb_pkg.sv
tb/fbc_model_pkg.sv
tb/fbc_die_model.sv
tb/fbc_tb.sv
