# Command line of the four-state simulator for the bench

SIM_THREADS := 4
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The bench on a file list, with a run's plusargs appended. The kit's clock-gate model runs
# without its specify block.
BENCH_SIMULATOR := poppy sim -v $(SIM_CELL_MODELS) -nospecify --top dms_tb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f
