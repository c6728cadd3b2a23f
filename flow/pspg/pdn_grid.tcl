# the supply grid's definitions, which the grid stage builds and the drop
# study (flow/check/ir_study.tcl) can rebuild on a later database
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps over cells and macros, and the mesh that the bumps feed.
# in sign-off on run L the drop was 20.3 mV (2.9%) in the bank pairs'
# channels, where the rails reached their one M5 strap over up to 4 um of
# M1 and M2 (about 28 ohm/um together); the drop study on run L's database
# (flow/check/ir_study.tcl) gave 16.5 mV with M8 and M9 at 10 um and 6.6 mV
# with M5 at 2.7 um as well. M8 and M9 carry no signal, and M5 at 2.7 um
# takes about 14% of its tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 5.0
# one V1 cut every 1.08 um joins the M1 and M2 rails. the generator's stock
# array puts a cut every 36 nm along each rail, close to five million cuts,
# which the detailed router holds as fixed shapes in every routing clip. at
# about 1.8 uA per um of rail a cut carries about 2 uA, and the M1 between
# two cuts drops about 0.02 mV (see the specification, Power grid)
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {1.08 1.08}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the grid generator connects only neighboring layers, so sparse M7 straps
# under the M8 straps carry the mesh down to M6. the kit's default via arrays
# break cut spacing above M6: V6 and V7 need a 78 nm pitch and V8 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the macros' supply pins run east to west on M4. each SRAM draws 3 to 5 mW
# from a few hundred square microns, which with M5 at 5.4 um and M7 at 20 um
# dropped 3.5% at bank 1 in run I. dense M5 over the macros and M7 at 10 um
# everywhere halve that; denser M6 and M7 over the macros as well blocked the
# clock layers over the banks, and the clock feeds that crossed them ran
# 50 to 110 ps late on the routed estimate (run J)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient $legal_orientations -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

