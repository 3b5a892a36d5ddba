yosys -import

set work $::env(DUTY_WORK)

# CELLS AND MACROS AS BLACK BOXES
foreach lib $::env(DUTY_LIBS) {
  read_liberty -lib $lib
}

# ELABORATION
read_slang --keep-hierarchy --top cmp_lane {*}$::env(DUTY_RTL)
hierarchy -check -top cmp_lane
chformal -remove

# GENERIC SYNTHESIS AS IN THE FLOW
# The same passes as flow/synth.tcl up to the rename, so that a register here has its name in the
# routed netlist.
synth -top cmp_lane -noabc
yosys rename -wire t:*DFF*
flatten
opt_clean -purge

# ONE GATE PER ENABLE
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(DUTY_MIN_BANK)
yosys rename -enumerate -pattern bank_gate_% {c:$auto$clockgate*}
opt_clean

write_json $work/gated.json
write_verilog -noattr $work/gated.v
