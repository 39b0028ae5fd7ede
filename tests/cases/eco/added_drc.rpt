violation type: Lef58EolKeepOut
	srcs: net:a net:b
	bbox = (1.0000, 2.0000) - (1.0200, 2.0000) on Layer M5
violation type: Short
	srcs: net:eco1_lane0_n01 net:c
	bbox = (3.0000, 4.0000) - (3.0180, 4.0400) on Layer M3
