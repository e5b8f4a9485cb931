# Power grid of the slice

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails on M1 and M2, M5 straps, and M6 straps that are the
# slice's supply pins, which the top joins on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 stripes across their full width. The core
# grid's M5 straps run over the SRAMs, which block only M1 to M4, and land on
# those stripes.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}

# Give each register-file macro M5 straps of its own at a fifth of the core
# pitch. The core grid's straps cross one of these narrow macros only once or
# twice, and its 45 supply stripes then carry the macro's current to those
# few via stacks, which made it the slice's worst drop.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
