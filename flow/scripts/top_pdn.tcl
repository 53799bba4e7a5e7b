# Top grid: rails and M5 straps over the top's own rows, an M8 and M9 mesh over
# the whole block, and drops from it to the tiles' M5 pins and the SRAMs' M4 pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rows
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The strip's M5 straps stand in the gaps that u_tile_6 leaves between its
# loop-edge pins for its own straps, 0.072 um clear of the pins on each side.
# That tile's pins face the loop core's densest rows. At an offset of 0.300,
# each pair stood 0.24 um further west, over one of the tile's pins or with
# one in the slot between VSS and VDD. The detailed route left its last
# violations over those pins at x = 136.5 um, at three placements.
# The other tiles' gaps fall elsewhere in the pitch, since the tiles are
# not placed at multiples of 5.4 um.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.540

# M8 at the pitch of the M5 straps puts a pair of each net across every strip
# of rows, however thin. M9 carries the bumps' current down to it. Both layers
# carry no signals, so their straps are nearly as wide as the spacing rules allow at
# that pitch (M8.S.8 and M9.S.8 want 1 um between edges 1 um long or more, and
# the W.5 rules cap both layers at 2 um), and M9 at 5.4 um puts about three
# straps of a net under each bump.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Each M5 to M8 stack lands a pad on M6 and M7 as tall as the M8 strap, and
# over the tiles those pads left global routing three M6 tracks a gcell. Two
# rows of cuts carry the current of a strap crossing many times over.
# The default arrays put the V5 and V6 cuts 34 nm apart (the technology LEF's
# spacing), and the sign-off deck wants 45 nm between V6 cuts (V6.S.1-2-3, 3,625
# misses on the first routed top): a cut pitch of 78 nm leaves 46 nm.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch {0.078 0.078}
# the default via array on M8 to M9 breaks the wire rules of the GDS check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: M8 down to their M5 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells iqc_tile
add_pdn_connect -grid tiles -layers {M5 M8} -max_rows 2 -cut_pitch {0.078 0.078}

# SRAMs: the M5 straps run over them and drop to their M4 pins. The macro
# grid's halo is kept under the distance to the nearest rail (0.24 um below
# the capture RAMs), since the core grid drops no via to a rail inside it: with
# 1 um, the rails along the capture RAMs' lower edge were fed only from the
# strip, 43 um away.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -halo {0.1 0.1 0.1 0.1}
add_pdn_connect -grid rams -layers {M4 M5}
