# ----------------------------------------------------------------------------
# equiv_latch.ys : reduction unit proof with the gate cell's latch
# ----------------------------------------------------------------------------

# Release 1.1
read_slang --ignore-assertions --top rmm_reduce -G LANES=5 gold/rmm_reduce.sv gold/rmm_clock_gate.sv cell.sv
hierarchy -top rmm_reduce
proc
flatten
select -write registers_gold.txt rmm_reduce/t:$*dff* %x:+[Q] rmm_reduce/t:$*dff* %d
clk2fflogic
opt_clean
rename rmm_reduce gold
design -stash gold

# Speed grade
read_slang --ignore-assertions --top rmm_reduce -G LANES=5 gate/rmm_reduce.sv gate/rmm_clock_gate.sv cell.sv
hierarchy -top rmm_reduce
proc
flatten
select -write registers_gate.txt rmm_reduce/t:$*dff* %x:+[Q] rmm_reduce/t:$*dff* %d
clk2fflogic
opt_clean
rename rmm_reduce gate
design -stash gate

# Points on every signal of the same name
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
select -write points.txt equiv/t:$equiv %x:+[Y] equiv/t:$equiv %d
equiv_simple -seq 0
equiv_induct
equiv_status -assert
