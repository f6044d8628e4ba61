# Compactor proof

# Read the network, the reference and the comparison
read_slang rtl/slice_compactor.sv formal/compactor_ref.sv formal/compactor_proof.sv --top compactor_proof
proc
flatten
opt -fast

# Reduce the comparison to gates and prove it true
techmap
opt -fast
abc -g AND
opt_clean
sat -prove match 1 -verify -show-inputs
