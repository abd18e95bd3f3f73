# Simulator of the own checks

CHECK_SEED ?= 1
CHECK_THREADS := 4

# Simulate in four states with one seed, keeping compiled designs between runs
CHECK_SIMULATOR := poppy sim --seed $(CHECK_SEED) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --cache $(BUILD)/checks/simulator

# Start the node's registers from random two-state values
CHECK_RANDOM_START := --two-state=random:$(CHECK_SEED) --two-state-module rcn_node
