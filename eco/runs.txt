# cases of revision 1.1, each run after the release case of its subject from a reset of its own
+test=smoke,hold_traffic
+test=geometry,hold_ready_low
+test=strings4,hold_admit
+test=halts,hold_pair
+test=reset_chan,hold_reset_chan
+test=reset_all,hold_reset_core +verilator+rand+reset+2
+test=collide,hold_edges
