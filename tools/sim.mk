SIMULATOR ?= poppy
SIM_THREADS ?= 2
UNIT_BUILD ?= build/unit

# unit testbenches: tests/unit/NAME.f lists the sources, NAME_tb is the top
unit-%:
	mkdir -p $(UNIT_BUILD)/$*
	$(SIMULATOR) sim -f tests/unit/$*.f --top $*_tb --threads $(SIM_THREADS) --cache $(UNIT_BUILD)/$* --seed 1
