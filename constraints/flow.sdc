# The flow reads a copy of this file from its results, so func.sdc is found
# from the project's root.
source [file join $::env(PROJECT_ROOT) constraints func.sdc]

# TEST PORTS
# The flow times shift paths together with functional ones: scan_en is left
# free so that the chains' SI pins are timed and their hold repaired.
# Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 360 [get_ports scan_en]
# scan_en changes only between shift and capture, with a 10 ns shift period to
# settle, so its tree of 12,000 loads is held to that and no tighter.
set_max_delay 10000 -from [get_ports scan_en]
# Static while either mode runs, so its tree needs no hold buffers.
set_false_path -hold -from [get_ports scan_en]
