# Clock slew limit of the tree
#
# The tree is characterized and repaired to 60 ps at the slow corner, so the
# typical corner stays inside sign-off's clock slew limit of 60 ps with room.

configure_cts_characterization -max_slew 60e-12
set_max_transition 60 -clock_path [all_clocks]
