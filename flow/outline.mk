# Block outline, the same for both revisions
# The base revision's first global placement holds 750,657 um2 of cells with
# scan flops in and before timing repair (flow buffers left out). At 49% that
# needs 1,531,953 um2 beside the 899,687 um2 of macros, so 2,431,640 um2 of
# core. A die 1.3 times as tall as wide, with 9.6 um margins east and west and
# 7.56 um north and south, gives a core of 2,841 sites (1,363.68 um) by 472
# rows (1,784.16 um): 48.96% for the base, and room for the 1,675 um column.
export CORE_AREA = 9.6 7.56 1373.28 1791.72
export DIE_AREA = 0 0 1382.88 1799.28
