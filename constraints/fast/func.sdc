# cmp_lane, fast speed grade, functional mode: the base grade's constraint source read at the
# grade's core_clk period of 900 ps, so that the two grades' constraints cannot drift apart
# (specification, Speed grades). mc_clk and meta_clk follow at 1,800 and 3,600 ps, and every
# uncertainty and port budget at the same share of its period as in the base grade.
set ::cmp_lane_core_period 900
source [file join [file dirname [file dirname [file normalize [info script]]]] func.sdc]
unset ::cmp_lane_core_period
