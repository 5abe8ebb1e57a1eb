# Clock nets are to route on M4 to M7, as the platform's global routing settings name them. The tree
# is sized with M5's resistance (flow/rc.tcl), but those settings are read only in the floorplan's
# session, and the global route's session does not have them: on route3 the leaves ran on M2 and M3
# at about twice M5's resistance, and one leaf's far clock pins saw 106 ps of slew at TT against 60.
# Sourced again here, they put the clock guides on M4 and M5 (trial on route3's tree: the guides of
# clknet_leaf_14_ck_f_regs below M4 lie only at its pins). On route4 only the trunks moved up, and
# the leaves still ran 93% on M2 and M3; a global route alone with the flow's SDC loaded kept their
# guides below M4 too, where the trial, which read no SDC, had not.
source $::env(FASTROUTE_TCL)
