# scan shift simulation
# it takes the routed database once there is one, else the placed one
SCAN_SIM_DB = $(firstword $(wildcard $(BUILD)/final.odb) $(BUILD)/7_dplace.odb)

.PHONY: scan-sim

scan-sim: $(SCAN_SIM_DB)
	SCAN_SIM_BUILD=$(BUILD)/scan_sim scripts/scan_shift_sim.sh $(SCAN_SIM_DB)
