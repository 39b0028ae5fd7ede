[INFO ORD-0030] Using 4 thread(s).
Loop eco1_lane0_n01 M2 (3.000, 4.000)
[INFO DRT-9905] check_wiring: 1 faults.
