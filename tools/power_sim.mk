POWER_SIMULATOR ?= poppy
# a whole workload run on the routed netlist took 2.5 minutes
POWER_SIM_TIMEOUT ?= 1800

# $(1): build folder, $(2): top module, $(3): saif or vcd, $(4): sources, $(5): include folders.
# Most of the netlist's nets begin with an underscore, and such signals are dumped only with --trace-underscore.
power_sim_build = $(POWER_SIMULATOR) verilate --binary --timing --trace-underscore \
  $(if $(filter vcd,$(3)),--trace,--trace-saif) -j $(THREADS) --top-module $(2) \
  $(addprefix +incdir+,$(5)) $(4) -Mdir $(1)

# $(1): build folder, $(2): top module; the bench's plusargs follow
power_sim_run = timeout $(POWER_SIM_TIMEOUT) $(1)/V$(2)
