SIM_THREADS ?= 4

# four-state simulation, called as: $(SIMULATE) FILES.f TOP SEED
SIMULATE = SIM=$(SIM) SIM_THREADS=$(SIM_THREADS) tools/simulate.sh

# one thread a run, for many runs side by side
SIMULATE_SINGLE = SIM=$(SIM) SIM_THREADS=1 tools/simulate.sh
