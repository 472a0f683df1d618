export PLATFORM = asap7
export DESIGN_NAME = bnd_channel
export DESIGN_NICKNAME = bnd_channel

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHANNEL_FLOW := $(PROJECT_ROOT)/flow/bnd_channel
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# synthesis
BND_CHANNEL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/bnd_channel.json'))['files']))"))
export VERILOG_FILES = $(BND_CHANNEL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/bnd_channel.func.sdc
export CORNER = WC

# LVT comes first, so registers and clock buffers are LVT and SLVT is only taken where it buys speed. RVT is loaded for
# the clock gates that the RTL instantiates and for the port drivers of the constraints. The stock adder map is slower.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(CHANNEL_FLOW)/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0

# timing at both corners in every later stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# the typical view of the hand-off is written from these
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
# The outline is 46.9 x 117.2 um (1:2.5), so that the cells fill 58% of the core at DESC_DEPTH 32 once the scan flops
# are in. Margins of about 1 um keep the edge pins clear of the rows.
export DIE_AREA = 0 0 46.926 117.18
export CORE_AREA = 1.026 1.08 45.9 116.1
export FOOTPRINT_TCL = $(CHANNEL_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW)/floorplan.tcl
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl
# The taps are the RVT tap cell, as at the top, whose first threshold is RVT. Both levels' GDS then hold one tap
# master, which the top's sign-off, reading taps from the top's own database, also finds inside the partitions; with
# the platform's default for LVT first (TAPCELL_ASAP7_75t_L) it counted every partition n-well as untapped.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/detail_place.tcl
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# Timing repair waits for the tree, since the port budgets count from the registers' mean clock arrival: the SDC is
# read again on the built tree in POST_CTS_TCL. SDC_FILE is unset by then, so the path goes under a name of its own.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(CHANNEL_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CHANNEL_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CHANNEL_FUNC_SDC = $(PROJECT_ROOT)/constraints/bnd_channel.func.sdc
export CHANNEL_SHIFT_SDC = $(PROJECT_ROOT)/constraints/bnd_channel.shift.sdc
# Delay cells ahead of the capture flops bring each receive bit's skew at SS near the target (flow/bnd_channel/
# ingress_delay.tcl gives the reason); the step is the first guess of one cell's delay at SS, in ps.
export INGRESS_DELAY_CELL = HB4xp67_ASAP7_75t_L
export INGRESS_DELAY_SCENE = slow
export INGRESS_SKEW_TARGET = -20
export INGRESS_DELAY_STEP = 75
# ps by which the top may bring scan_clk to the ring_clk and scan_clk pins before or after the core_clk pin, early
# against late, in shift (constraints/bnd_channel.shift.sdc gives the reason); the shift hold repair of the tree stage
# and the ECO work with it
export SHIFT_PIN_WINDOW = 80

# Flat timing of the whole hierarchy reads hold inside the partition 4 to 6 ps worse than the partition alone, and
# extraction moves slack by a few ps, so repair aims past zero.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Shift's hold from scan_in to the first flop of a chain read 21 ps worse after routing than on the tree stage's
# estimate (scan_in[0] at FF, 10 ps margin, -11.6 ps routed). The scan inputs are repaired with this much more allowance.
export SHIFT_PORT_HOLD_ALLOWANCE = 25

# report_checks -from a port never ends where scan_mode selects the rx clock ahead of the reference pin
export SKIP_REPORT_METRICS = 1

# global route
# The stock repair of design, setup and hold runs on the global routes, with the margins above. Routed wires took 53
# pins of a 100-load net 30 ps over the 320 ps slew limit after a repair without margin, so the repair aims 20% under.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# detailed route
# The router takes its layers from set_routing_layers (PRE_DETAIL_ROUTE_TCL), M6 at most like the global routes, so
# that no signal wire reaches the top's M7 straps.
export PRE_DETAIL_ROUTE_TCL = $(CHANNEL_FLOW)/pre_route.tcl
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# eco
# flow/bnd_channel/eco.tcl repairs what extraction of the routed database shows, func at both corners and then shift's hold.
# Flat timing reads hold inside the block 4 to 6 ps worse than the block alone, but a round that repaired a worst
# hold of 5.9 ps (60 buffers, 124 nets) left the router at 403 and then 327 markers after passes of 9 minutes each.
# The ECO therefore repairs misses only, and the flat timing check judges the rest.
export ECO_HOLD_FLOOR = 0
# the ports that the func SDC holds at 0, freed while the ECO repairs slew and capacitance
export ECO_FUNC_ZERO_PORTS = scan_mode scan_en
# Once a round has changed a cell, every signal wire is routed again on the kept global routes. Routing the touched
# nets and their neighbours alone took as long as the first route (42 min for 1,198 nets against 41 min), and on the
# seventh pass's database it stopped after 13 min with a scan flop's SE pin left without an access point (DRT-1231),
# beside wires that it kept.
export ECO_ROUTE_EVERY_NET = 1

# fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires, and a DECAPx10 beside some
# logic cells breaks GCUT.AUX.1.
export PLAIN_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
