# cid_slice power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, Metal4 straps and the Metal5 straps that the top joins from TopMetal1. At a Metal4 pitch of 50.4 um
# the rails between straps dropped 1.05% of the supply, over the slice's 1% share.
define_pdn_grid -name slice -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid slice -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid slice -layer Metal4 -width 1.84 -pitch 25.20 -offset 12.00
add_pdn_stripe -grid slice -layer Metal5 -width 2.20 -pitch 30.24 -offset 6.30 -extend_to_boundary
add_pdn_connect -grid slice -layers {Metal1 Metal4}
add_pdn_connect -grid slice -layers {Metal4 Metal5}
