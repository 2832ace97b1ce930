# Block outline, the same for both revisions
# At REGION_SLOTS = 10 the base revision's first global placement holds
# 732,513 um2 of cells with scan flops in and before timing repair (flow
# buffers left out). At 49% that needs 1,494,925 um2 beside the 757,990 um2 of
# macros, so 2,252,915 um2 of core. A die 1.3 times as tall as wide, with
# 9.6 um margins east and west and 7.56 um north and south, gives a core of
# 2,734 sites (1,312.32 um) by 454 rows (1,716.12 um): 49.03% for the base,
# and room for a column of five pairs with 20-row channels (1,584 um).
export CORE_AREA = 9.6 7.56 1321.92 1723.68
export DIE_AREA = 0 0 1331.52 1731.24
