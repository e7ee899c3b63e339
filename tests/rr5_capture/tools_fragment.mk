# Gate-level capture runs of the tap upper gates' faults, which include the tasks that the setup
# script writes into the run folder
CAPTURE_RUN = $(GATE_RUN) -I$(abspath $(CAPTURE_DIR)) $(abspath $(ROUTED_NETLIST) tests/rr5_capture/capture_tb.sv) --top capture_tb
