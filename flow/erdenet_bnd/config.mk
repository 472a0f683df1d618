TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/erdenet_bnd

export PLATFORM = asap7
export DESIGN_NAME = erdenet_bnd
export DESIGN_NICKNAME = erdenet_bnd

# sources
# bnd_channel is hardened and stays a black box here, known by its ports
TOP_VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(TOP_VERILOG_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = bnd_channel
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl
export SDC_FILE = $(TOP_ROOT)/constraints/erdenet_bnd.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# partition abstract, from the partition's own flow unless a stand-in is named
CHANNEL_ABSTRACT ?= $(TOP_ROOT)/build/flow/bnd_channel/abstract
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(CHANNEL_ABSTRACT)/bnd_channel.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)

# libraries and corners
# the SRAM has only a typical view, used at every corner with a 10% derate in the SDC
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
# the stock adder map gives slow carry chains at this clock
export ADDER_MAP_FILE :=
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(CHANNEL_ABSTRACT)/bnd_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(CHANNEL_ABSTRACT)/bnd_channel_fast.lib

# floorplan
# the SRAM row (8 pairs of 78.5 um and 7 gaps of 4 um, 656 um) and 12 um of margin set the width,
# 2.2:1 sets the height
export DIE_AREA = 0 0 680.064 309.12
export CORE_AREA = 1.08 1.08 678.96 308.04
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
# At 3% cell utilization the routability loop only inflated cells round the SRAM pin channels, never converged
# and cost over 20 minutes. Congestion is judged by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
# the clock muxes select the clock ahead of its reference pin, where the stock metrics' report_checks -from never ends
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# Timing repair waits for the tree, since the port budgets count from the registers' mean clock arrival: the SDC is
# read again on the built tree in POST_CTS_TCL. SDC_FILE is unset by then, so the paths go under names of their own.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# A leaf buffer of the builder's local trees whose register clock pins exceed this slew (ps) at SS on the placement
# estimate is split in two (flow/erdenet_bnd/post_cts.tcl). The routed slew at TT, which sign-off holds to 60 ps, reads
# about 0.9 times the estimate at SS and then up to 10% more once routed.
export CTS_LEAF_SLEW = 55
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/erdenet_bnd.func.sdc
export TOP_SHIFT_SDC = $(TOP_ROOT)/constraints/erdenet_bnd.shift.sdc
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Every SRAM input needs 50 ps of hold (55 with the derate of its typical view) at every corner, more than a register's
# clock-to-output and wire give. The SRAMs are clocked this much (ps) ahead of the registers' mean, which the read
# paths also gain, instead of a few delay cells on each of 8,300 pins.
export SRAM_CLOCK_ADVANCE = 30

# Repeaters on each column's drop down its SRAM pair's pin channel to the south region (flow/erdenet_bnd/pre_cts.tcl).
# An unrepeated drop is 133 um of wire, which the detailed route makes slower than its estimate (52.1 ps at FF with a
# 157 ps slew at its end on the ninth pass), and a wire's delay does not scale between the corners as cells do; with
# two repeaters each piece is a third as long.
export CTS_DROP_REPEATERS = 2

# A partition's core_clk pin is clocked the middle of its own insertion ahead of the top's registers. The insertion is
# read from the min and max clock tree paths of the partition's timing views, which also give the flat estimates of
# insertion and skew.

# global route
# The flow's repair of design and timing runs on the global routes, with the margins above.

# detailed route
# flow/erdenet_bnd/route.tcl routes the ECO rounds' database; the router takes its layers from set_routing_layers,
# M2 to M7 like the global routes.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

# eco
# flow/erdenet_bnd/eco.tcl repairs what the global routes' parasitics show, shift's hold and then func at both
# corners. A hold miss that repair_timing leaves gets a delay cell ahead of its pin: the first of these, longest delay
# first, that leaves the pin ECO_HOLD_SETUP_KEEP ps of setup slack, timed with the cell in place. The 5 ps are kept
# for the detailed route, which the round times on estimates.
export ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
export ECO_HOLD_SETUP_KEEP = 5
# ps of hold that a scan input keeps where its launching register hangs on another core_clk tap than its own register
# (flow/erdenet_bnd/eco.tcl gives the reason): the detailed route moves two taps' branches apart by up to 21 ps at FF.
export ECO_CROSS_TAP_HOLD_FLOOR = 25
# The leaf round (flow/erdenet_bnd/eco_leaf.tcl) splits a leaf buffer whose register clock pins exceed this slew (ps)
# at SS on the global routes; sign-off holds them to 60 ps at TT, which the detailed route reaches from about 0.9 times
# this reading.
export ECO_LEAF_SLEW = 55
# Slew and capacitance are repaired on the routed wires with these margins (%), with the ports that the func SDC holds
# at 0 left free.
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
export ECO_FUNC_ZERO_PORTS = scan_mode scan_en
# ps added to the egress ports' maximum delays in the func round (flow/erdenet_bnd/eco.tcl gives the reason)
export ECO_EGRESS_ALLOWANCE = 15
# ps taken from m_axis_tready's minimum delay in the func round (flow/erdenet_bnd/eco.tcl gives the reason)
export ECO_EGRESS_HOLD_ALLOWANCE = 12
# ps added to m_axis_tready's maximum delay for a setup repair ahead of the func round's hold repair
# (flow/erdenet_bnd/eco.tcl gives the reason)
export ECO_EGRESS_WIDEN = 40
# Threshold swaps on the routed database after the ECO's route (flow/erdenet_bnd/eco_vt.tcl): endpoints under
# VT_HOLD_FLOOR ps of hold (the rounds' floor, for the partitions' pins) get slower flavours on their paths while the
# setup slack through each swapped cell stays at VT_SETUP_KEEP ps or more, and func endpoints under VT_SETUP_FLOOR ps
# of setup get faster ones while the hold slack through each stays at VT_HOLD_FLOOR. The swaps are timed on the
# extracted wires, which they keep, so the setup kept is smaller than the rounds' ECO_HOLD_SETUP_KEEP; the 2 ps floor
# covers the fifth pass's gap between the top's ECO status and sign-off (-3.1 against -3.9 ps). VT_ROUNDS rounds of
# at most VT_ENDPOINTS endpoints.
export VT_HOLD_FLOOR = 6
export VT_SETUP_KEEP = 2
export VT_SETUP_FLOOR = 2
export VT_ROUNDS = 4
# The swaps keep data pins' slew under VT_MAX_SLEW ps at SS, 10% under the kit's 320 ps limit, and swap the driver of
# a pin over it to a faster flavour.
export VT_MAX_SLEW = 288
export VT_ENDPOINTS = 200
# The clock round (flow/erdenet_bnd/eco_clock.tcl) takes as many delay buffers out of the chain ahead of the
# partitions' core_clk trunk as bring the partitions' registers nearest the top's on the routed tree. On the routed
# top of flow commit 802194a the partitions' registers came 80 ps late (flat skew 123.1 ps against the limit of 100),
# since the tree stage had taken 148.5 ps for the partition's insertion, below the 171 ps of its view, and the top's
# register tree came out 38 ps faster routed than estimated.

# fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires, and a DECAPx10 beside some
# logic cells breaks GCUT.AUX.1.
export PLAIN_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# GDS
# The partitions' layout is merged from their own GDS. The SRAM has no layout in the platform and stays an abstract.
CHANNEL_GDS ?= $(TOP_ROOT)/build/flow/bnd_channel/results/asap7/bnd_channel/base/6_final.gds
export ADDITIONAL_GDS = $(CHANNEL_GDS)

# hand-off views
# the typical timing view is written from these libraries
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(CHANNEL_ABSTRACT)/bnd_channel_typ.lib
