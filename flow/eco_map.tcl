yosys -import

# PATCH ONTO SPARE CELL TYPES
read_liberty -lib $::env(ECO_LIBERTY)
read_verilog $::env(ECO_PATCH)
synth -top eco_patch -flatten
abc -liberty $::env(ECO_LIBERTY)
opt_clean -purge
stat -liberty $::env(ECO_LIBERTY)
write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_MAPPED)
