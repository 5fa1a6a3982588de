# Bad input for the flat timing check: an exception that names a slice's input pin as its endpoint. In the
# flat read that pin is hierarchical, so the timer drops the exception with a warning, and the check must
# fail on it rather than time the design without it.
set_false_path -hold -to [get_pins u_slice0/d]
