# ----------------------------------------------------------------------------
# model.tcl  Miter lowered to one clock and written as AIGER
# ----------------------------------------------------------------------------

yosys -import

set out $::env(MITER_OUT)

read_rtlil $out/miter_init.il
hierarchy -top miter

# Asynchronous resets act in the cycle they are asserted
async2sync
formalff -clk2ff
setundef -zero
opt_clean
check -assert
write_rtlil $out/model.il

# Only the trigger is a property
delete -port {miter/w:gold_*} {miter/w:gate_*}
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit -map $out/miter.aim -ywmap $out/miter.ywmap $out/miter.aig
