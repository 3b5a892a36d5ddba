# cmp_lane, fast speed grade, shift mode: scan_clk stays at 10 ns in both grades, so this is the
# base grade's shift mode unchanged (specification, Speed grades).
source [file join [file dirname [file dirname [file normalize [info script]]]] shift.sdc]
