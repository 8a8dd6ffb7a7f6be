POPPY ?= poppy
SIM_THREADS ?= 3

# four-state run of a testbench from X: $(call four_state_sim,FILE_LIST,TOP,SEED)
# cells run without their timing, and the run fails on $error or a failed assertion
four_state_sim = $(POPPY) sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(SIM_THREADS)
