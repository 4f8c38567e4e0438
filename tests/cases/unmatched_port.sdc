source constraints/icm_slice.sdc
set_input_delay -clock clk 100 [get_ports desc_vaild]
