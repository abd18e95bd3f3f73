# Slice control mutant proofs

# Clock gates are kept as latch models, and clk2fflogic turns every latch and
# gated flop into logic on one global step, so the clock is an input. The
# busy lemmas tie it to toggle on every step, so that induction spans edges.
# Each proof starts from zeros and runs temporal induction.

# Mutant 23 holds slice 0's busy high, which keeps the clocks of slice 0, the
# merge group and the multicast group running. Its three lemmas show that no
# register changes on an edge that the clean gates would block: the slice's
# own, then the merge's given the slice's, then the multicast's given the
# merge's.

# Prove the bitmap with slot 50's lost reset equal to the clean one, for DATA only on initialized slots
design -load sources
hierarchy -top bitmap_m94_miter
proc; flatten; chformal -lower; opt_clean; clk2fflogic; opt -fast
log PROOF bitmap_m94_miter asserts expect proven
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 8 -timeout 900

# Find the DATA flit that meets slot 50's state from before the reset
design -load sources
hierarchy -top bitmap_m94_open
proc; flatten; chformal -lower; opt_clean; clk2fflogic; opt -fast
log PROOF bitmap_m94_open asserts expect model
sat -seq 12 -prove-asserts -set-assumes -set-init-zero -timeout 900 -show-inputs

# Prove that no completed sum in the store or in a forwarding path reaches an operand
design -load sources
hierarchy -top slice_m102_lemmas
proc; flatten; chformal -remove t:$check n:u_slice.* %i; chformal -lower
opt_clean; memory -nomap; opt -fast; clk2fflogic; opt -fast
log PROOF slice_m102_lemmas asserts expect proven
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 8 -timeout 900

# Find the DATA flit that reads a completed sum from the store
design -load sources
hierarchy -top slice_m102_stale
proc; flatten; chformal -remove t:$check n:u_lemmas.u_slice.* %i; chformal -lower
opt_clean; memory -nomap; opt -fast; clk2fflogic; opt -fast
log PROOF slice_m102_stale asserts expect model
sat -seq 12 -prove-asserts -set-assumes -set-init-zero -timeout 900 -show-inputs

# Prove that every edge blocked by the slice's root gate leaves the slice as it was
design -load sources
hierarchy -top slice_m23_lemma
proc; flatten; chformal -remove t:$check n:u_slice.* %i; chformal -lower
opt_clean; memory -nomap; opt -fast; clk2fflogic; opt -fast
log PROOF slice_m23_lemma asserts expect proven
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 8 -timeout 900

# Find the edge that an enable without the flit on xin blocks too early
design -load sources
hierarchy -top slice_m23_without_xin
proc; flatten; chformal -remove t:$check n:u_lemma.u_slice.* %i; chformal -lower
opt_clean; memory -nomap; opt -fast; clk2fflogic; opt -fast
log PROOF slice_m23_without_xin asserts expect model
sat -seq 20 -prove-asserts -set-assumes -set-init-zero -timeout 900 -show-inputs

# Prove that every edge blocked by the merge group's gate writes no queue entry and takes no head
design -load sources
hierarchy -top merge_m23_lemma
proc; flatten; chformal -remove t:$check n:u_merge.* %i; chformal -lower; cutpoint w:u_merge.read_word
opt_clean; memory -nomap; opt -fast; clk2fflogic; opt -fast
log PROOF merge_m23_lemma asserts expect proven
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 8 -timeout 900

# Find the blocked edge that meets a reduced flit when the slice lemma is left out
design -load sources
hierarchy -top merge_m23_free
proc; flatten; chformal -remove t:$check n:u_lemma.u_merge.* %i; chformal -lower; cutpoint w:u_lemma.u_merge.read_word
opt_clean; memory -nomap; opt -fast; clk2fflogic; opt -fast
log PROOF merge_m23_free asserts expect model
sat -seq 12 -prove-asserts -set-assumes -set-init-zero -timeout 900 -show-inputs

# Prove that every edge blocked by the multicast group's gate opens none of the group's gates
design -load sources
hierarchy -top multicast_m23_lemma
proc; flatten; chformal -remove t:$check n:u_* %i; chformal -lower
opt_clean; memory -nomap; opt -fast; clk2fflogic; opt -fast
log PROOF multicast_m23_lemma asserts expect proven
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 16 -timeout 900

# Find the blocked edge that meets a root result when the merge lemma is left out
design -load sources
hierarchy -top multicast_m23_free
proc; flatten; chformal -remove t:$check n:u_lemma.u_* %i; chformal -lower
opt_clean; memory -nomap; opt -fast; clk2fflogic; opt -fast
log PROOF multicast_m23_free asserts expect model
sat -seq 16 -prove-asserts -set-assumes -set-init-zero -timeout 900 -show-inputs
