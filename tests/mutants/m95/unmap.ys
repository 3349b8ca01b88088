# =============================================================================
# unmap.ys  --  enabled flip-flops back to plain ones
# =============================================================================
hierarchy -top m95_miter
dffunmap
opt_clean
