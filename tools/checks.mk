# simulator runs of the project's own checks
# netlists, without the cells' timing: $(call CHECK_NETLIST_SIM,FILES.f,TOP,LOG)
CHECK_NETLIST_SIM = $(SIM_RUN) -nospecify -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1

# rtl in four states: $(call CHECK_RTL_SIM,FILES.f,TOP,LOG)
CHECK_RTL_SIM = $(SIM_RUN) -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1

# one bench run from the RTL, plusargs as second argument: $(call CHECK_BENCH_SIM,FILES.f,PLUSARGS,LOG)
CHECK_BENCH_SIM = $(SIM_RUN) -f $(1) --top wib_tb --seed 1 --threads 1 --build-threads 1 $(2) > $(3) 2>&1
