+incdir+tb
tb/matcher_model.sv
tb/matcher_stimulus.sv
tb/matcher_tb.sv
