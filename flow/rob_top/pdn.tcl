# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 feed the cells of the band and channels. M6 straps are kept sparse because
# the band's horizontal buses run on M4 and M6. M7 joins M6 in the band and the banks' own
# M6 supply pins, and the M8/M9 mesh carries the supply over the whole top.
# M7, M8 and M9 run at 5.4 um because the drop is mostly in spreading the
# taps' current through M8 and M9 and down to the banks: at 10.8 um the
# top dropped 3.1%. The straps stay at 1.6 um, whose 1.0 um wide-metal
# spacing fits the pitch (M8 and M9 allow at most 2.0 um).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The stock V6 and V8 arrays break the deck's cut spacing, so their pitch is set here.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# Joins the top's M7 straps to the M6 supply pins of every bank copy, in either orientation.
# The rows stop TOP_KEEPOUT from the banks, so the outermost rows' VDD rails
# lie on the edge of the keep-out. In y the grid's halo is one row smaller,
# so that the M5 straps reach those rails: with the full halo they stopped
# 0.52 um short, the rails were fed only along M2 from the channels, and
# the worst drop of the fifth run (8.27%) and the sixth (1.88%) lay on them.
set halo_y [expr {$::env(TOP_KEEPOUT) - 0.27}]
set halo [list $::env(TOP_KEEPOUT) $halo_y $::env(TOP_KEEPOUT) $halo_y]
define_pdn_grid -name bank -macro -cells rob_bank -voltage_domains CORE -halo $halo -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

