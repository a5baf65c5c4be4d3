# Layout leaves test_mode and scan_en free, as the partition's does, so
# that repair sees the nets that they drive and the shift paths get their
# hold repair with the functional ones. Sign-off's modes hold them by case
# analysis.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports {test_mode scan_en}]

# Both change only between scan loads, with half a 10 ns scan period to
# settle, which sign-off times in shift. In layout they are timed from the
# core clock's edge with no outside delay, which is still tighter than
# that, so that their trees are not built for an 800 MHz budget.
set_input_delay {*}$core_io -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_io -min 0 [get_ports {scan_en test_mode}]
