# Shortwing-PXA as the flow times it: functional clocks, with scan_en and the MBIST selects left free

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]

source flow/sdc/shortwing_pxa_common.sdc
source flow/sdc/shortwing_pxa_register_port.sdc

# Link inputs' hold
# The port budgets refer to the registers' mean clock arrival, which the flow reads on its estimated parasitics.
# On run 029 the flow's hold repair left the lanes' port registers 13.9 ps short of hold at FF in sign-off, on 216
# input paths (75 ps of delay where sign-off's extracted arrivals called for 88 ps), so the flow repairs the link
# inputs' hold as if they arrived 30 ps before the budget's minimum. Sign-off keeps the budget itself.
set_input_delay {*}$core_outside -min -30 [get_ports {lr_req_valid lr_req_data[*]}]
set_input_delay {*}$core_outside -min -30 $dd_inputs

# Scan enable
# No case analysis holds scan_en here, so the shift paths between flops get hold repair at the functional
# clock, and scan_en gets its buffer tree. It changes only between shift and capture, so it has the whole
# period here.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan_en reaches about 9,500 scan inputs and every clock gate's test input, and its setup is timed in shift
# with the scan ports' 4 ns budget at 10 ns, where scan_en is free. Only its hold is repaired here.
set_false_path -setup -from [get_ports scan_en]

# Scan ports
# The 4 ns shift budget does not fit the functional period, so only hold is repaired on them here. Sign-off
# times their setup in shift, at 10 ns.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Slice scan inputs
# Each top segment enters its slice through a lockup latch that opens on the low phase, which leaves half the
# functional period for a path that only shifts at 10 ns, so only its hold is repaired here too.
set_false_path -setup -to [get_pins {u_slice*/scan_in[*]}]
