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
setundef -init -zero
techmap
opt -fast
setundef -anyseq
dffunmap
aigmap
opt_clean
stat
