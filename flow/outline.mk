# Block outline
# First estimate from the plan (core near 1,350 x 1,750 um), replaced by the
# figure measured at the first synthesis.
export CORE_AREA = 9.6 7.56 1359.36 1761.48
export DIE_AREA = 0 0 1368.96 1769.04
