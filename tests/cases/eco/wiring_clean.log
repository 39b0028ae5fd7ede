[INFO DRT-9905] check_wiring: 0 faults.
