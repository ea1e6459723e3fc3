# simulator runs of the project's own checks
# netlists, without the cells' timing: $(call CHECK_NETLIST_SIM,FILES.f,TOP,LOG)
CHECK_NETLIST_SIM = $(SIM_RUN) -nospecify -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1

# rtl in four states: $(call CHECK_RTL_SIM,FILES.f,TOP,LOG)
CHECK_RTL_SIM = $(SIM_RUN) -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1
