# Schedule proof

# Read the slice units that feed the schedule, with the invariants
read_slang rtl/slice_count_store.sv rtl/slice_order.sv rtl/slice_prefix_sum.sv rtl/slice_compactor.sv rtl/slice_schedule.sv rtl/slice_drain.sv formal/schedule_proof.sv --top schedule_proof --ignore-assertions
proc
memory
flatten
opt -fast

# Prove the invariants by induction from a reset
sat -tempinduct -prove holds 1 -set-at 1 rst 1 -maxsteps 4 -verify -show-ports
