# u_bank1: the table SRAM's write enable taken straight from its write-back register, ungated
set enable [get_pins u_bank1/u_table.u_macro/A_WEN]
set write_back [get_pins -of_objects [get_cells {u_bank1/u_pipe.write_back_q[0]*}] -filter "direction == output"]
disconnect_pin [get_nets -of_objects $enable] $enable
connect_pin [get_nets -of_objects $write_back] $enable

# u_bank3: 9 ns more on the wire out of its reset register
set register [get_pins -of_objects [get_cells {bank_reset_q[3]*}] -filter "direction == output"]
set_assigned_delay -net -max -from $register \
  -to [get_pins -of_objects [get_nets -of_objects $register] -filter "direction == input"] 9.0

# u_port2: a data bit taken from the mask register, which the port's reset clears
set data [get_pins -of_objects [get_cells {u_port2.u_output.tx_data[0]*}] -filter "lib_pin_name == D"]
set mask [get_pins -of_objects [get_cells {u_port2.u_output.mask[0]*}] -filter "direction == output"]
disconnect_pin [get_nets -of_objects $data] $data
connect_pin [get_nets -of_objects $mask] $data

# u_port6: 9 ns more in the cell that drives tx_valid
set valid [get_pins -of_objects [get_cells {u_port6.u_output.tx_valid*}] -filter "lib_pin_name == D"]
set driver [get_pins -of_objects [get_nets -of_objects $valid] -filter "direction == output"]
set_assigned_delay -cell -max \
  -from [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] -to $driver 9.0
