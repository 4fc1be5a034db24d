# Choice session of the ECO's Vt swaps: top_eco.tcl on the ECO's route, with
# the scopes of the new cells' names added first, so that its extraction
# times the new nets too. Without them read_spef found none of the new cells
# in u_clip and in the ring's new synchronizers, and the session saw no slew
# miss where sign-off found one. This session writes only the swap list;
# eco_swap_apply.tcl makes the swaps on the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_scopes.tcl]
utl::info FLW 1013 "ECO: [eco_add_scopes] scopes added for the new cells' names"

# top_eco.tcl finds the design loaded and goes on from it
source [file join [file dirname [info script]] top_eco.tcl]
