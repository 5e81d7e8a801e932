# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 follow the rows. M3 and M4 straps tie the rails together, and the
# M5 straps are the partition's supply pins, which the top reaches from above.
# With M3 straps every 10.8 um a 13 um channel held one pair, and its clock
# buffers dropped 2.4%, so M3 runs every 5.4 um.
# The M4 straps keep the macros' 0.288 um pin pitch and run midway between pin
# rows, so that no strap covers a pin track in the SRAM channels.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M4 -width 0.120 -spacing 0.168 -pitch 10.368 -offset 0.204
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}

# SRAM GRID
# The macros' supply pins are M4 bars across their full width, joined by the
# core's M5 straps that pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
