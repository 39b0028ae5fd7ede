# Bad input for scripts/drc_tiles.py: a deck that checks one layer and writes no report, which must fail
source($in_gds)
flat
threads(1)
input(1, 0).width(0.108.um)
