# Functional mode, read ahead of agnomen_acu.sdc

# Test controls
# Functional mode holds both test controls low: resets come through their
# synchronizers, the SRAMs are enabled and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
