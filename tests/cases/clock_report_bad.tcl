# TIGHTENED LIMITS
set insertion_limit [dict create core_clk 100 mc_clk 100 meta_clk 100]
set skew_limit 5
