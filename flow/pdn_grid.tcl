# POWER GRID DEFINITIONS
# Read by flow/pdn.tcl at floorplan and by the post-route timing ECO; pdngen
# builds them.

# CORE GRID
# M7 straps sit under the M9 straps and carry M6 up to the M8 and M9 mesh, one
# layer pair at a time. A stack from M6 straight to M9 left M7 pads wider than
# the M7 width limit and V8 arrays that broke the V8 rules, and its M8 pads
# shorted to the M8 straps of the other net. M7 is otherwise left to signals,
# and these straps take about 6% of its tracks. The block's supply pins are
# on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.928
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
# The M1 and M2 rails lie on each other along every row. Joined at pdngen's
# least cut pitch they took 4.37 million V1 cuts, and the detailed router
# held 33.1 GB at 60% of its first pass on base-9. A cut every 0.54 um gave
# 0.47 million cuts, the same violations and 20.7 GB at the same point (probe
# of iteration 0 on the global route of base-9, runs record of machine time).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the V6 spacing rule and, between M8 and
# M9, the wire rules in the GDS.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are M4 stripes under an M1 to M4 obstruction. M5 straps
# cross every macro and join the pins to the M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
