TOP_SAVED_GOAL := $(.DEFAULT_GOAL)

TOP_BUILD := build/flow/erdenet_bnd
TOP_RESULTS := $(TOP_BUILD)/results/asap7/erdenet_bnd/base
TOP_CONFIG := flow/erdenet_bnd/config.mk
# the top's front end repeats exactly only at one thread count; its built passes ran at 8
TOP_THREADS ?= 8
TOP_DEFAULT_ABSTRACT := $(CURDIR)/build/flow/bnd_channel/abstract
TOP_ABSTRACT_DIR ?= $(TOP_DEFAULT_ABSTRACT)

# The platform overwrites DONT_USE_CELLS from a design's configuration, so it goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
  NUM_CORES=$(TOP_THREADS) CHANNEL_ABSTRACT=$(TOP_ABSTRACT_DIR) 'TOP_VERILOG_FILES=$(TOP_RTL)' \
  'DONT_USE_CELLS=$(TOP_DONT_USE)'

# Each stage keeps a hash of what it reads. The hash file is rewritten only when the hash changes,
# so make redoes a stage on a change of content and never on a date alone.
define top_stamp
@mkdir -p $(dir $@)
@new=$@.new.$$$$; { sha256sum $(sort $(1)) | cut -c1-64; echo '$(2)'; } | sha256sum > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC = constraints/erdenet_bnd.func.sdc constraints/erdenet_bnd.shift.sdc
TOP_ABSTRACT = $(addprefix $(TOP_ABSTRACT_DIR)/,bnd_channel.lef bnd_channel_slow.lib bnd_channel_fast.lib)

# the partition's shift views, for the ECO's shift round
TOP_DEFAULT_SHIFT_VIEWS := $(CURDIR)/build/flow/bnd_channel/shift_views
TOP_SHIFT_VIEWS_DIR ?= $(TOP_DEFAULT_SHIFT_VIEWS)
TOP_SHIFT_VIEWS = $(addprefix $(TOP_SHIFT_VIEWS_DIR)/,bnd_channel_slow.lib bnd_channel_fast.lib)

# Within the project's Makefile the partition's own target keeps its abstract up to date, unless a stand-in is named.
ifeq ($(TOP_ABSTRACT_DIR)$(firstword $(MAKEFILE_LIST)),$(TOP_DEFAULT_ABSTRACT)Makefile)
TOP_ABSTRACT_TARGET := abstract-bnd_channel
endif
ifeq ($(TOP_SHIFT_VIEWS_DIR)$(firstword $(MAKEFILE_LIST)),$(TOP_DEFAULT_SHIFT_VIEWS)Makefile)
TOP_SHIFT_VIEWS_TARGET := shift-views-bnd_channel
endif

.PHONY: synth-erdenet_bnd floorplan-erdenet_bnd place-erdenet_bnd report-erdenet_bnd check-erdenet_bnd \
  early-erdenet_bnd .top-force

synth-erdenet_bnd: $(TOP_BUILD)/synth.v
floorplan-erdenet_bnd: $(TOP_BUILD)/floorplan.odb
place-erdenet_bnd: $(TOP_BUILD)/place.odb

# Each stage reads the settings of its own sections of the configuration, from its first heading up to the next
# stage's first heading.
top_settings = $(shell sed -n '/^\# $(1)/,/^\# $(2)/p' $(TOP_CONFIG) | grep '^export' | sha256sum | cut -c1-16)

# synthesis, the partitions as black boxes
$(TOP_BUILD)/stamps/synth: .top-force
	$(call top_stamp,$(TOP_RTL) flow/erdenet_bnd/synth_canonicalize.tcl,$(TOP_DONT_USE) $(call top_settings,sources,floorplan))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# floorplan, macros, pins and grid on the partition abstract
# The floorplan reads the committed func SDC afresh, so a constraint change redoes no synthesis. Floorplan and placement
# take the partition's footprint and pins from its LEF, and placement weighs nets by the partition's timing views too,
# so a change of the views redoes placement.
$(TOP_BUILD)/stamps/floorplan: .top-force $(TOP_BUILD)/synth.v $(TOP_ABSTRACT_TARGET)
	$(call top_stamp,$(TOP_BUILD)/synth.v constraints/erdenet_bnd.func.sdc $(TOP_ABSTRACT_DIR)/bnd_channel.lef \
	  flow/common/scan.tcl $(addprefix flow/erdenet_bnd/,scan_swap.tcl macro_place.tcl pins.tcl pdn.tcl),$(call top_settings,floorplan,placement))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	rm -f $(TOP_RESULTS)/[2-9]_*
	cp constraints/erdenet_bnd.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# placement
$(TOP_BUILD)/stamps/place: .top-force $(TOP_BUILD)/floorplan.odb
	$(call top_stamp,$(TOP_BUILD)/stamps/floorplan $(TOP_ABSTRACT) $(addprefix flow/erdenet_bnd/,place.tcl scan_stitch.tcl),$(call top_settings,placement,clock tree))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/stamps/place
	rm -f $(TOP_RESULTS)/[3-9]_*
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@

# placement figures: slack by clock, worst paths, congestion, utilization, threshold mix, picture
report-erdenet_bnd: $(TOP_BUILD)/place.odb
	cd $(TOP_BUILD) && CHANNEL_ABSTRACT=$(TOP_ABSTRACT_DIR) PROJECT_ROOT=$(CURDIR) \
	  openroad -exit -no_init -threads $(TOP_THREADS) -log report_place.log $(CURDIR)/flow/erdenet_bnd/report_place.tcl
	PICTURE_ODB=$(TOP_BUILD)/place.odb PICTURE_PNG=$(TOP_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(TOP_THREADS) flow/erdenet_bnd/picture.tcl -exit

# floorplan, pin, macro and threshold targets on the placed top
check-erdenet_bnd: $(TOP_BUILD)/place.odb
	$(TOP_ORFS) vars > /dev/null
	cd $(TOP_RESULTS) && FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(CURDIR)/$(TOP_BUILD)/objects/asap7/erdenet_bnd/base/vars.tcl \
	  CHECK_ODB=$(CURDIR)/$(TOP_BUILD)/place.odb CHECK_FLOORPLAN_ODB=$(CURDIR)/$(TOP_BUILD)/floorplan.odb \
	  CHECK_SDC=$(CURDIR)/constraints/erdenet_bnd.func.sdc CHECK_TARGETS=$(CURDIR)/flow/erdenet_bnd/targets \
	  openroad -exit -no_init -threads $(TOP_THREADS) $(CURDIR)/scripts/check_floorplan.tcl

# constraints before layout, on the synthesized netlist and the placed partition's timing views
early-erdenet_bnd: $(TOP_BUILD)/synth.v views-placed-bnd_channel
	signoff run signoff/erdenet_bnd.toml --early $(TOP_BUILD)/synth.v -D channel=build/flow/bnd_channel/views_placed

CI_TARGETS += early-erdenet_bnd

# clock tree, routing, ECO, fill and GDS
-include flow/erdenet_bnd/backend.mk

.top-force:

.DEFAULT_GOAL := $(TOP_SAVED_GOAL)
