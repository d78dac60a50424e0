# Four-state simulation of the project's own checks: poppy.
SIM_TOOL := poppy

# $(call simulate,FILELIST,TOP,SEED,LOG): one thread; exits 1 on $error or a failed assertion
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads 1 > $(4) 2>&1

# Netlists with the kit's cell models run without their specify blocks.
simulate_netlist = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads 1 > $(4) 2>&1
