# Shortwing-PXA scan shift

# Clocks
# The tester drives core_clk and reg_clk from one edge while shifting, so they are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]

# scan_en is left free here and carries the scan ports' 4 ns budget, so that this mode times its tree into
# every scan flop and clock gate of the top and, through their views, of the slices. The other modes hold it
# at 0.

# The register port's crossings end on D pins of the other clock's flops: u_csr's on core_clk and u_reg_port's on
# reg_clk. scan_en is 1 in every shift cycle, being free here only to time its own tree, and then a scan flop takes
# its scan input and not D, and the synchronizers that stay out of the chains hold nothing that the shift reads, so
# no D pin across the clocks has a hold check in this mode. The
# chains cross between the clocks only through lockup latches into scan inputs, whose checks stay. Run 018 read
# these crossings as hold misses of up to 314.7 ps at SS (45 endpoints), from core_clk's later arrival.
# The flops are taken by cell, since synthesis leaves some of them without their register's name.
set csr_flops [get_cells -hierarchical -filter "ref_name =~ *DF*" {u_csr/*}]
set reg_port_flops [get_cells -hierarchical -filter "ref_name =~ *DF*" {u_reg_port/*}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins -of_objects $csr_flops -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins -of_objects $reg_port_flops -filter "lib_pin_name == D"]

source flow/sdc/shortwing_pxa_common.sdc

# Scan enable
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
