# POWER GATES
# Each clock gate's open rate in the workload of a sign-off power run, against a limit for its unit.
# An enable that opens too often costs only power, which no port shows. The partition's run also
# gives the peak macro's writes per bin.
POWER_UNITS := python3 flow/check/power_units.py

PARTITION_GATE_LIMITS := '*u_window_gate*=0.40' '*u_capture.g_row*=0.02' '*u_list_gate*=0.02' \
                         '*u_channel_*=0.10' '*u_fifo*=0.10'
TOP_GATE_LIMITS       := '*u_flag_table*=0.02' '*u_mac_engine*=0.20' '*u_snapshot_crossbar*=0.20' \
                         '*u_read_sequencer*=0.20' '*u_pair_scheduler*=0.20' '*u_pair_merge*=0.20' \
                         '*u_correlator.u_count_gate*=0.20' '*u_result_writer*=0.10' \
                         '*u_config_master*=0.15' '*u_register_file*=0.10'

power-gates:
	$(POWER_UNITS) --run $(PARTITION_SIGNOFF) --level partition --gates --peak-writes \
	    $(addprefix --limit ,$(PARTITION_GATE_LIMITS))
	$(POWER_UNITS) --run $(TOP_SIGNOFF) --level top --gates $(addprefix --limit ,$(TOP_GATE_LIMITS))

.PHONY: power-gates
