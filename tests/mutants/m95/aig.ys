# =============================================================================
# aig.ys  --  reduced miter to one ABC output
# =============================================================================
hierarchy -top m95_miter
chformal -lower
opt_clean
setundef -zero -init

# assertions to a single output
miter -assert m95_miter m95_check
hierarchy -top m95_check
flatten
opt -fast
techmap
opt -fast
dffunmap
setundef -zero
aigmap
opt_clean -purge
stat
