# second revision: the partition keeps the first revision's width and gives up height to the shorter
# column, up to the utilization limit of the specification's section Targets
set target_utilization 0.66
set utilization_limit 0.66
set keep_first_width 1
