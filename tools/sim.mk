# Simulator runs of the project's own checks

# Gate-level and four-state runs
# The scripts fill in {top}, {files} and {folder} and append plusargs. The kit's cell models run with their
# timing blocks off, so that every cell is a zero-delay gate, and compiled designs are kept in the run's folder.
GATE_SIM_RUN = $(SIM_CMD) -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
  --cache {folder}/cache --top {top} -f {files}
