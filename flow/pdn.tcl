add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block is fed on M9, so the M9 straps are its supply pins. M8 and M9 carry
# no signals: their straps are at the layers' widest (2 um) and twice as dense
# as M7, which took the lane buffers' drop from 4.9% to 1.6% in the analysis.
# Every M5 strap brings an M2-to-M5 via stack at each row, so M5 runs at half
# the kit's density to leave M3 and M4 tracks beside the cells.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the via spacing rules, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE BUFFER GRID
# A lane buffer draws its whole current through eighteen M4 bars per rail in
# an 8.4 um wide macro. Dense M5 straps tap every bar several times, and M6
# and M7 straps over the macro take the current straight up to M8 instead of
# sideways to the core grid's M7, 21.6 um apart.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid lanes -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 0.8
add_pdn_connect -grid lanes -layers {M4 M5}
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.114

# SRAM GRID
# The bank and route-table SRAMs' supply pins are M4 bars across each macro;
# M5 straps over the macro take them up to the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x256} -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
