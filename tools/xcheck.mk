# SIMULATOR FOR THE OWN CHECKS
# The latency, clock-gate window and reset checks pass their file list, top
# and plusargs after this command. It runs in four states, which the reset
# check needs.
CHECK_SIM := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 3
