# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Metal1 rails, Metal4 and Metal5 straps; the Metal5 straps are the tile's
# supply pins, which the top crosses with TopMetal1.
define_pdn_grid -name core -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.60 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core -layer Metal5 -width 4.00 -pitch 30.24 -offset 7.56
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen
