# Rampion-CTX checks beside sign-off

CHECK_RESULTS ?= build/flow/results/asap7/rampion_ctx/base
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_FINAL_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_VCD ?= $(firstword $(wildcard build/signoff/rampion_ctx/power/*.vcd))
XPROP_NETLIST ?=

.PHONY: xprop scan-sim bist-sim ir reports

# Run the four-state reset check on the RTL, and on a netlist when one is named
xprop:
	scripts/xprop/run.sh
	$(if $(XPROP_NETLIST),scripts/xprop/run.sh $(XPROP_NETLIST))

# Shift through every chain of the final netlist
scan-sim:
	scripts/scan/run.sh $(CHECK_NETLIST)

# Run memory BIST on the final netlist
bist-sim:
	scripts/bist/run.sh $(CHECK_NETLIST)

# Solve static IR drop in both cases on the routed database
ir:
	IR_ODB=$(CHECK_FINAL_ODB) IR_NETLIST=$(CHECK_NETLIST) IR_SPEF=$(CHECK_SPEF) IR_VCD=$(CHECK_VCD) scripts/ir/run.sh

# Report SLVT share, utilization and clock skew on the routed database
reports:
	REPORT_SPEF=$(CHECK_SPEF) scripts/report/run.sh $(CHECK_FINAL_ODB)
