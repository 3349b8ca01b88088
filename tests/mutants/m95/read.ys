# =============================================================================
# read.ys  --  elaborate the miter with both slices
# =============================================================================
hierarchy -top m95_miter
proc
flatten
memory -nomap
memory_map
opt_clean
