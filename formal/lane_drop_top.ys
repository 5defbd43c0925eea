read_verilog -sv formal/lane_drop_top.sv
prep -top lane_drop_top
sat -prove top_gold top_gate -verify
