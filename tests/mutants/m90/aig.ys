# =============================================================================
# aig.ys  --  both pair paths as one AIG, clock gates exact
# =============================================================================
hierarchy -top m90_miter
proc
flatten

# Registers stay as written, because memory_dff would fold the step counter
# into the schedule look-ups.
memory -nordff
opt_clean

# The kit clock gates are latches, so every clock edge becomes a step.
clk2fflogic

# x constants free in each copy, registers at zero. setundef -init would
# also set every x constant to 0, the schedule masks past step 59 among
# them, so they are cut first. The two copies hold 102.
setundef -anyseq
select -assert-count 102 t:$anyseq
setundef -init -zero

techmap
opt -fast
setundef -anyseq
dffunmap
aigmap
opt_clean
stat
