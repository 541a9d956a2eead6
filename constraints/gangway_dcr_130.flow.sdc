# layout constraints of the 130 MHz grade, as those of the 115 MHz part
# scan_en and scan_mode stay free, so that shift paths are timed and repaired too
set scan_free 1
source [file join [file dirname [info script]] gangway_dcr_130.func.sdc]

# scan controls
# both are static in each mode, and a delay of zero from the clock keeps their
# buffer trees within one core cycle rather than untimed
set_input_delay {*}$core 0.0 [get_ports {scan_en scan_mode}]
