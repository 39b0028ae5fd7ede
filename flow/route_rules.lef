# Line-end rule for the router on M4 and M5, read before detailed routing (see flow/config.mk).
# The kit's rules ask that two wires on adjacent tracks run side by side for at least 44 nm where they
# overlap at all (M4.S.5, M5.S.5), and that their tips on adjacent tracks keep 40 nm apart (M4.S.3,
# M4.S.4). The technology LEF's line-end keep-out on these layers reaches 0.02425 um to the side, which
# the router does not read as reaching the wire on the next track (24 nm away), so it left such line
# ends in place, nor the M4 pads of the power grid's stacked vias, which sit off the tracks (M4.S.3
# measures tip to tip between shapes up to 48 nm apart). This keep-out is the technology LEF's own,
# 0.048 um back and forward, with a side reach of 0.048 um, which takes in the adjacent track and
# anything closer, and not the track beyond (72 nm away).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  LAYER LEF58_EOLKEEPOUT STRING ;
END PROPERTYDEFINITIONS

LAYER M4
  TYPE ROUTING ;
  PROPERTY LEF58_EOLKEEPOUT "
    EOLKEEPOUT 0.025 EXTENSION 0.048 0.048 0.048 CORNERONLY ;
  " ;
END M4

LAYER M5
  TYPE ROUTING ;
  PROPERTY LEF58_EOLKEEPOUT "
    EOLKEEPOUT 0.025 EXTENSION 0.048 0.048 0.048 CORNERONLY ;
  " ;
END M5

END LIBRARY
