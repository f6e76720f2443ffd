# The flow leaves scan_en free, so that its tree is buffered and the shift paths are timed.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, at the tester's clock, so it is held to half the shift period
set_max_delay 5000 -from [get_ports scan_en]
