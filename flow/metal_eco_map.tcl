yosys -import

set work $::env(METAL_ECO_WORK)

# the changed cones, mapped onto the spare kinds alone
read_liberty -lib $work/spare.lib
read_verilog $work/cones.v
hierarchy -top cones
yosys proc
opt -full
techmap
opt -fast
abc -liberty $work/spare.lib
opt_clean -purge
stat -liberty $work/spare.lib
write_json $work/mapped.json
write_verilog -noattr $work/mapped.v
