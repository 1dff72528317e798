# gather_engine power grid
# Rails on M1 and M2 and straps on M5 and M6 in the standard-cell area, as in the slice. M7 straps run
# north to south over everything and land on the slices' M6 supply pins. M8 and M9 carry the supply
# across the engine, and the M9 straps are its supply pins.

source [file join [file dirname [info script]] .. lib setup.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid and the upper straps
# The slices' abstracts block M1 to M6, so the M5 and M6 straps stop at their edges and the M7 straps
# cross them. Vias between M6 and M7 are spread to 78 nm and those between M8 and M9 to 114 nm, because
# pdngen's default arrays break the kit's cut spacing there.
# M8 and M9 carry no signals, so their straps are as wide as the kit allows (2 um) and 1 um apart.
# With 1.6 um straps every 17.28 um, the drop from the bumps reached 3.5% at the reorder buffer
# macros; at this density a trial on run 6's placement read 1.4%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells gather_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Level queues and reorder buffer: M4 supply rails across each macro, joined by M5 straps over it
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
