# Shortwing-PXA exceptions of the modes that run every clock at its own rate (func, capture, mbist, tap)

source flow/sdc/shortwing_pxa_register_port.sdc

# Scan ports
# Outside shift the chains are not observed: scan_in only reaches scan inputs that scan_en holds off, and the
# tester does not sample scan_out, so the shift budgets on both ports do not apply here.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Slice scan inputs
# The project's flat timing check reads both levels' netlists, where these pins are hierarchical: there they
# bound a path only as a through point, and the check sets ::flat_read so that the exception names them so.
set slice_scan_in_side [expr {[info exists ::flat_read] && $::flat_read ? "-through" : "-to"}]

# Each top segment enters its slice through a lockup latch that opens on the low phase. The slice's scan flops
# take scan_in only while scan_en is 1, which no at-speed mode allows (the slice's own rtl proof compares its
# netlist with scan_en at 0), so the half-period setup is timed in shift alone. Hold stays, and the two
# lockups on reg_clk keep the register port's crossing bound. Sign-off finds no path through these pins when they
# are named as a through point, so they stay endpoints there.
set_false_path -setup -from [get_clocks core_clk] $slice_scan_in_side [get_pins {u_slice*/scan_in[*]}]
