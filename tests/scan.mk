# scan shift simulation through every chain of each level
# SCAN_CHANNEL_NETLIST and SCAN_TOP_NETLIST name the netlists (a database is written out first), and
# SCAN_MUTATION=break, swap or reorder simulates a copy with one fault, which must fail.
SCAN_CHANNEL_NETLIST ?= build/flow/bnd_channel/results/asap7/bnd_channel/base/6_final.v
SCAN_TOP_NETLIST ?= build/flow/erdenet_bnd/final.odb
SCAN_MUTATION ?=

.PHONY: scan-shift scan-shift-bnd_channel scan-shift-erdenet_bnd

scan-shift: scan-shift-bnd_channel scan-shift-erdenet_bnd

scan-shift-bnd_channel:
	SCAN_MUTATION=$(SCAN_MUTATION) bash tests/scan_shift.sh bnd_channel $(SCAN_CHANNEL_NETLIST)

scan-shift-erdenet_bnd:
	SCAN_MUTATION=$(SCAN_MUTATION) bash tests/scan_shift.sh erdenet_bnd $(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST)
