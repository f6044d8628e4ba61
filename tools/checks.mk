# Simulator command lines of the function-level checks

# The scripts fill in {files} (a file list), {top}, {plusargs} and, where
# used, {seed} and {module}. Netlists run without their cells' timing.
CHECKS_GATE_SIM = $(SIMULATOR) sim --threads $(CHECKS_THREADS) -nospecify -f {files} --top {top} {plusargs}
CHECKS_RTL_SIM = $(SIMULATOR) sim --threads $(CHECKS_THREADS) -f {files} --top {top} --seed {seed} {plusargs}

# Start every variable below {module} from a random two-state value
CHECKS_RANDOM_SIM = $(SIMULATOR) sim --threads $(CHECKS_THREADS) -nospecify -f {files} --top {top} --seed {seed} \
	--two-state=random:{seed} --two-state-module {module} {plusargs}
