violation type: Lef58EolKeepOut
	srcs: net:a net:b
	bbox = (1.0000, 2.0000) - (1.0200, 2.0000) on Layer M5
