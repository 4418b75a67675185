tb/iecc_ref_pkg.sv
tb/iecc_sched_model.sv
tb/chambal_iecc_tb.sv
