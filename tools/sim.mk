# Command line of the four-state simulator for the bench

SIM_THREADS := 4
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A bench top on a file list, with a run's plusargs appended: $(call bench_simulator,TOP).
# The kit's clock-gate model runs without its specify block.
bench_simulator = poppy sim -v $(SIM_CELL_MODELS) -nospecify --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f

BENCH_SIMULATOR := $(call bench_simulator,dms_tb)
ECHO_BENCH_SIMULATOR := $(call bench_simulator,dms_echo_tb)
