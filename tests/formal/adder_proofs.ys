# Adder mutant proofs

# Prove m30 equal to the clean adder for every BF16 addend
design -load sources
hierarchy -top miter30
proc; flatten; opt -fast
log PROOF miter30 differ expect proven
sat -prove differ 0 -show-inputs

# Find an FP32 addend on which m30 differs
design -load sources
hierarchy -top miter30b
proc; flatten; opt -fast
log PROOF miter30b differ expect model
sat -prove differ 0 -show-inputs

# Prove that the clean adder gives no NaN but 7FC00000
design -load sources
hierarchy -top miter29
proc; flatten; opt -fast
log PROOF miter29 odd_nan_out expect proven
sat -prove odd_nan_out 0 -show-inputs

# Find the running sum on which m29 differs
log PROOF miter29 differ expect model
sat -prove differ 0 -show-inputs

# Prove that m29 differs on no other running sum
design -load sources
hierarchy -top miter29b
proc; flatten; opt -fast
log PROOF miter29b bad expect proven
sat -prove bad 0 -show-inputs
