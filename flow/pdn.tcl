# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND MESH
# The M9 straps come in pairs, VDD beside VSS, every 5 um. The static drop
# lies almost all in the 70 ohm/um rails and the single-cut via stacks, so
# the rails need stacks of both nets every 5 um, and the clock buffers, which
# draw the most current, sit right under a pair (clock_trunk.tcl). With
# pairs every 10 um the estimate on the run 11 layout was 3.2% on VDD and
# 3.8% on VSS; every 5 um it is 1.6% and 1.5% (the plan, section Power
# grid). M8 straps run every 10.8 um (40 rows). power_stacks.tcl adds the
# via stacks down to the rails and the SRAMs after pdngen.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.8 -pitch 10.8 -spacing 4.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.2 -pitch 5.0 -spacing 0.4 -offset 4.0

# M8 to M9 via arrays break gds/wires at the default cut pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
