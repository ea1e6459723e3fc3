# second revision: the partition keeps the first revision's width and gives up height to the shorter
# column, up to the utilization limit of the specification's section Targets
set target_utilization 0.66
set utilization_limit 0.66
set keep_first_width 1

# the ECO stage keeps 10% of each slew limit in hand: on a 115 um net into a hold delay cell, sign-off's
# extraction read 326.9 ps where the flow's read 318.4 ps, against the limit of 320 ps (run 015)
set eco_slew_margin 10
