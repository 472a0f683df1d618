# top back end: clock tree, global and detailed route, ECO, fill, final views and GDS
# The stages start from the placed database $(TOP_BE_PLACED) and work in $(TOP_BE_WORK), the top's build folder
# unless a trial names another. A trial folder gets a copy of the placed database and its SDC.
TOP_BE_WORK ?= $(TOP_BUILD)
TOP_BE_PLACED ?= $(TOP_BUILD)/place.odb
TOP_BE_PLACED_SDC ?= $(TOP_RESULTS)/3_place.sdc
# results repeat exactly only at one thread count
TOP_BE_THREADS ?= 12
TOP_BE_RESULTS = $(TOP_BE_WORK)/results/asap7/erdenet_bnd/base
TOP_BE_LOGS = $(abspath $(TOP_BE_WORK))/logs/asap7/erdenet_bnd/base
TOP_BE_REPORTS = $(abspath $(TOP_BE_WORK))/reports/asap7/erdenet_bnd/base
TOP_BE_KEYS = $(TOP_BE_WORK)/keys
TOP_BE_STATUS_FILE = $(abspath $(TOP_BE_WORK))/STATUS.txt
TOP_BE_LOCK = $(TOP_BE_WORK)/stage.lock

# The partition's GDS is merged into the top's
CHANNEL_GDS ?= $(CURDIR)/build/flow/bnd_channel/results/asap7/bnd_channel/base/6_final.gds

# The HB delay cells serve hold repair at the SRAM pins, which need 50 ps at every corner, so the back end frees
# them from the platform's bar on the weak *xp* cells.
TOP_BE_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
  X*xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_BE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_BE_WORK)) \
  NUM_CORES=$(TOP_BE_THREADS) CHANNEL_ABSTRACT=$(TOP_ABSTRACT_DIR) CHANNEL_GDS=$(abspath $(CHANNEL_GDS)) \
  'TOP_VERILOG_FILES=$(TOP_RTL)' 'DONT_USE_CELLS=$(TOP_BE_DONT_USE)'
TOP_BE_RUN = $(TOP_BE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# A key holds a hash of a stage's inputs and is rewritten only when that hash changes. A stage runs when its key
# differs from the one that it last ran with, or when its result is missing. Stages own the results folder one at a
# time. Every input that a key hashes is built before it, and a missing input stops the key: a key once taken while
# the placed database did not yet exist differed from every later one, so each later make ran the whole back end
# again from the tree.
define top_be_key
	@mkdir -p $(dir $@)
	@for input in $(1); do [ -e "$$input" ] || { echo "$(notdir $@): input $$input missing"; exit 1; }; done
	@new=$@.new.$$$$; { echo '$(2)'; sha256sum $(sort $(1)) /dev/null | cut -c1-64; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

define top_be_stage
	@mkdir -p $(TOP_BE_REPORTS) && { flock 9; if cmp -s $(word 1,$^) $@ && [ -e $(1) ]; then touch $@; else \
	  $(2) && cp $(word 1,$^) $@; fi; } 9>$(TOP_BE_LOCK)
endef

top_be_redo_if_missing = $(if $(wildcard $(TOP_BE_RESULTS)/$(1)),,.top-force)

# each stage reads the settings of its own sections of the configuration
top_be_settings = $(shell sed -n '/^\# $(1)/,/^\# $(2)/p' $(TOP_CONFIG) | grep '^export' | sha256sum | cut -c1-16)

# a line of figures in STATUS.txt, and the clock figures of the stage in both modes:
# stage name, database, SDC, parasitics, logs
# At global route they time the global routes that the database holds, which the next stage takes on; until commit
# 0aaa251 they routed every net globally again, three times a stage, which gave other routes than the database's.
TOP_BE_STATUS = STAGE_ROUTES=database STAGE_NAME=$(1) STAGE_ODB=$(2) STAGE_SDC=$(3) STAGE_PARASITICS=$(4) \
  STAGE_LOGS="$(addprefix $(TOP_BE_LOGS)/,$(5))" STATUS_FILE=$(TOP_BE_STATUS_FILE) \
  $(call TOP_BE_RUN,flow/common/report_stage.tcl,status_$(1)) && \
  $(foreach mode,func shift,STAGE_ROUTES=database STAGE_NAME=$(1) STAGE_ODB=$(2) STAGE_PARASITICS=$(4) CLOCK_MODE=$(mode) \
  CLOCK_FIGURES=$(TOP_BE_REPORTS)/clocks_$(1).txt $(call TOP_BE_RUN,flow/erdenet_bnd/stage_clocks.tcl,clocks_$(1)_$(mode)) &&) true

.PHONY: cts-erdenet_bnd grt-erdenet_bnd eco-rounds-erdenet_bnd route-erdenet_bnd eco-vt-erdenet_bnd final-erdenet_bnd

cts-erdenet_bnd: $(TOP_BE_KEYS)/cts.done
grt-erdenet_bnd: $(TOP_BE_KEYS)/grt.done
route-erdenet_bnd: $(TOP_BE_KEYS)/route.done
eco-rounds-erdenet_bnd: $(TOP_BE_KEYS)/eco_rounds.done
eco-vt-erdenet_bnd: $(TOP_BE_KEYS)/eco_vt.done
final-erdenet_bnd: $(TOP_BE_KEYS)/final.done

# clock tree, repair of func at both corners on the built tree, then shift's hold in a session of its own
# The status scripts write only STATUS.txt and the clock figures, so they are no input of the stage's key.
$(TOP_BE_KEYS)/cts.key: .top-force $(TOP_BE_PLACED) $(TOP_ABSTRACT_TARGET)
	$(call top_be_key,$(TOP_BE_PLACED) $(TOP_BE_PLACED_SDC) $(TOP_SDC) $(TOP_ABSTRACT) \
	  $(addprefix flow/erdenet_bnd/,pre_cts.tcl post_cts.tcl clock_figures.tcl shift_hold.tcl),\
	  $(call top_be_settings,clock tree,global route) $(TOP_BE_DONT_USE))

$(TOP_BE_KEYS)/cts.done: $(TOP_BE_KEYS)/cts.key $(TOP_BE_PLACED) $(call top_be_redo_if_missing,4_cts.odb)
	$(call top_be_stage,$(TOP_BE_RESULTS)/4_cts.odb,\
	  mkdir -p $(TOP_BE_RESULTS) && rm -f $(TOP_BE_RESULTS)/[4-6]_* && \
	  { cmp -s $(TOP_BE_PLACED) $(TOP_BE_RESULTS)/3_place.odb || cp $(TOP_BE_PLACED) $(TOP_BE_RESULTS)/3_place.odb; } && \
	  { cmp -s $(TOP_BE_PLACED_SDC) $(TOP_BE_RESULTS)/3_place.sdc || cp $(TOP_BE_PLACED_SDC) $(TOP_BE_RESULTS)/3_place.sdc; } && \
	  $(TOP_BE_ORFS) do-4_1_cts && \
	  SHIFT_HOLD_IN=4_1_cts.odb SHIFT_HOLD_OUT=4_cts.odb $(call TOP_BE_RUN,flow/erdenet_bnd/shift_hold.tcl,4_2_shift_hold) && \
	  $(call TOP_BE_STATUS,cts,4_cts.odb,4_cts.sdc,placement,4_1_cts.log 4_2_shift_hold.log))

# global route, with the flow's repair of design and timing on its parasitics
$(TOP_BE_KEYS)/grt.key: $(TOP_BE_KEYS)/cts.key .top-force
	$(call top_be_key,$<,$(call top_be_settings,global route,detailed route))

$(TOP_BE_KEYS)/grt.done: $(TOP_BE_KEYS)/grt.key $(TOP_BE_KEYS)/cts.done $(call top_be_redo_if_missing,5_1_grt.odb)
	$(call top_be_stage,$(TOP_BE_RESULTS)/5_1_grt.odb,\
	  rm -f $(TOP_BE_RESULTS)/5_* $(TOP_BE_RESULTS)/6_* && $(TOP_BE_ORFS) do-5_1_grt && \
	  $(call TOP_BE_STATUS,grt,5_1_grt.odb,5_1_grt.sdc,global_routing,5_1_grt.log))

# The ECO runs on the global routes, ahead of the one detailed route: it moves the partitions' core_clk pins (clock
# round), splits the register tree's leaf buffers whose clock pins' slew the global routes put over ECO_LEAF_SLEW (leaf
# round), repairs shift's hold, then func at both corners, each round on the parasitics of the global routes with the
# nets that it changes estimated from placement, and saves the database with the changed nets on new global routes. The
# shift and func rounds then run a second time on the parasitics of those new global routes, since the placement
# estimates of the first pass's nets read up to 18.6 ps of setup better than their global routes (the eighth pass). A
# detailed route of a routed top passes over the whole die whatever the number of nets, and the ECO's own route took as
# long as the first (the fifth pass: 1 h 29 min and 1 h 32 min), so the top is routed once, and the misses that the
# route leaves against the rounds' estimates are repaired by threshold swaps, which keep every wire. Until commit
# 033b78d the rounds ran on the routed database and flow/erdenet_bnd/eco_route.tcl and eco_route.sh routed their nets;
# those scripts stay in the tree and no target runs them.
# A round with nothing to repair copies its database.
TOP_BE_EXTRACT = EXTRACT_IN=$(1).odb EXTRACT_SPEF=$(abspath $(TOP_BE_RESULTS))/$(1).spef \
  $(call TOP_BE_RUN,flow/common/extract.tcl,$(1)_extract)
# mode, database in, database out, parasitics, pass (empty for the first, 2 for the second)
# The shift round reads the partition's shift views, on which its receive registers hang on its scan_clk pin. The
# second pass marks the nets that it changes under a name of its own (ECO_MARK in flow/erdenet_bnd/eco.tcl).
TOP_BE_ECO = ECO_MODE=$(1) ECO_IN=$(2).odb ECO_OUT=$(3).odb ECO_SPEF=$(abspath $(TOP_BE_RESULTS))/$(4).spef \
  $(if $(5),ECO_MARK=eco_changed$(5)) \
  $(TOP_BE_ORFS) $(if $(filter shift,$(1)),CHANNEL_ABSTRACT=$(TOP_SHIFT_VIEWS_DIR)) run \
  RUN_SCRIPT=$(CURDIR)/flow/erdenet_bnd/eco.tcl RUN_LOG_NAME_STEM=5_1_eco_$(1)$(5)

$(TOP_BE_KEYS)/eco_rounds.key: $(TOP_BE_KEYS)/grt.key .top-force $(TOP_SHIFT_VIEWS_TARGET)
	$(call top_be_key,$< $(addprefix flow/erdenet_bnd/,eco.tcl eco_budgets.tcl eco_clock.tcl eco_leaf.tcl clock_leaf.tcl \
	  clock_figures.tcl grt_parasitics.tcl) $(TOP_SHIFT_VIEWS),$(call top_be_settings,eco,fill) two passes)

$(TOP_BE_KEYS)/eco_rounds.done: $(TOP_BE_KEYS)/eco_rounds.key $(TOP_BE_KEYS)/grt.done $(TOP_SHIFT_VIEWS_TARGET) \
  $(call top_be_redo_if_missing,5_1_eco_rounds.odb)
	$(call top_be_stage,$(TOP_BE_RESULTS)/5_1_eco_rounds.odb,\
	  rm -f $(TOP_BE_RESULTS)/5_1_eco* $(TOP_BE_RESULTS)/5_1_grt.spef $(TOP_BE_RESULTS)/5_2_* $(TOP_BE_RESULTS)/5_4_* \
	    $(TOP_BE_RESULTS)/6_* && \
	  GRT_IN=5_1_grt.odb GRT_SPEF=$(abspath $(TOP_BE_RESULTS))/5_1_grt.spef \
	  $(call TOP_BE_RUN,flow/erdenet_bnd/grt_parasitics.tcl,5_1_grt_parasitics) && \
	  ECO_IN=5_1_grt.odb ECO_OUT=5_1_eco_clock.odb ECO_SPEF=$(abspath $(TOP_BE_RESULTS))/5_1_grt.spef \
	  $(call TOP_BE_RUN,flow/erdenet_bnd/eco_clock.tcl,5_1_eco_clock) && \
	  ECO_IN=5_1_eco_clock.odb ECO_OUT=5_1_eco_leaf.odb ECO_SPEF=$(abspath $(TOP_BE_RESULTS))/5_1_grt.spef \
	  $(call TOP_BE_RUN,flow/erdenet_bnd/eco_leaf.tcl,5_1_eco_leaf) && \
	  $(call TOP_BE_ECO,shift,5_1_eco_leaf,5_1_eco_shift,5_1_grt) && \
	  $(call TOP_BE_ECO,func,5_1_eco_shift,5_1_eco_func,5_1_grt) && \
	  GRT_IN=5_1_eco_func.odb GRT_SPEF=$(abspath $(TOP_BE_RESULTS))/5_1_eco_func.spef \
	  $(call TOP_BE_RUN,flow/erdenet_bnd/grt_parasitics.tcl,5_1_eco_func_parasitics) && \
	  $(call TOP_BE_ECO,shift,5_1_eco_func,5_1_eco_shift2,5_1_eco_func,2) && \
	  $(call TOP_BE_ECO,func,5_1_eco_shift2,5_1_eco_rounds,5_1_eco_func,2) && \
	  $(call TOP_BE_STATUS,eco,5_1_eco_rounds.odb,5_1_grt.sdc,global_routing,5_1_eco_clock.log 5_1_eco_leaf.log \
	    5_1_eco_shift.log \
	    5_1_eco_func.log 5_1_eco_shift2.log 5_1_eco_func2.log))

# detailed route of the rounds' database (flow/erdenet_bnd/route.tcl)
$(TOP_BE_KEYS)/route.key: $(TOP_BE_KEYS)/eco_rounds.key .top-force
	$(call top_be_key,$< flow/erdenet_bnd/route.tcl,$(call top_be_settings,detailed route,eco))

$(TOP_BE_KEYS)/route.done: $(TOP_BE_KEYS)/route.key $(TOP_BE_KEYS)/eco_rounds.done \
  $(call top_be_redo_if_missing,5_2_route.odb)
	$(call top_be_stage,$(TOP_BE_RESULTS)/5_2_route.odb,\
	  rm -f $(TOP_BE_RESULTS)/5_2_* $(TOP_BE_RESULTS)/5_4_* $(TOP_BE_RESULTS)/6_* && \
	  ROUTE_IN=5_1_eco_rounds.odb ROUTE_OUT=5_2_route.odb $(call TOP_BE_RUN,flow/erdenet_bnd/route.tcl,5_2_route) && \
	  $(call TOP_BE_STATUS,route,5_2_route.odb,5_1_grt.sdc,extraction,5_2_route.log))

# threshold swaps on the routed database for what the route moves against the rounds' estimates, on the parasitics
# extracted from the route once nets named after an instance are renamed (flow/erdenet_bnd/net_names.tcl): the
# partitions' clock pins by the delay buffers ahead of their trunks (flow/erdenet_bnd/eco_vt_clock.tcl), then the
# misses of func at both corners and of shift (flow/erdenet_bnd/eco_vt.tcl). A rename or a swap keeps every wire.
# mode, database in, database out
TOP_BE_VT = VT_MODE=$(1) VT_IN=$(2).odb VT_OUT=$(3).odb VT_SPEF=$(abspath $(TOP_BE_RESULTS))/5_3_named.spef \
  $(TOP_BE_ORFS) $(if $(filter shift,$(1)),CHANNEL_ABSTRACT=$(TOP_SHIFT_VIEWS_DIR)) run \
  RUN_SCRIPT=$(CURDIR)/flow/erdenet_bnd/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_$(1)

$(TOP_BE_KEYS)/eco_vt.key: $(TOP_BE_KEYS)/route.key .top-force
	$(call top_be_key,$< $(addprefix flow/erdenet_bnd/,net_names.tcl clock_delay.tcl eco_vt_clock.tcl eco_vt.tcl eco_budgets.tcl \
	  clock_figures.tcl) \
	  flow/common/extract.tcl,$(call top_be_settings,eco,fill))

$(TOP_BE_KEYS)/eco_vt.done: $(TOP_BE_KEYS)/eco_vt.key $(TOP_BE_KEYS)/route.done $(TOP_SHIFT_VIEWS_TARGET) \
  $(call top_be_redo_if_missing,5_4_eco_vt.odb)
	$(call top_be_stage,$(TOP_BE_RESULTS)/5_4_eco_vt.odb,\
	  rm -f $(TOP_BE_RESULTS)/5_3_* $(TOP_BE_RESULTS)/5_4_* $(TOP_BE_RESULTS)/6_* && \
	  NAMES_IN=5_2_route.odb NAMES_OUT=5_3_named.odb $(call TOP_BE_RUN,flow/erdenet_bnd/net_names.tcl,5_3_named) && \
	  $(call TOP_BE_EXTRACT,5_3_named) && \
	  VT_IN=5_3_named.odb VT_OUT=5_4_eco_vt_clock.odb VT_SPEF=$(abspath $(TOP_BE_RESULTS))/5_3_named.spef \
	  $(call TOP_BE_RUN,flow/erdenet_bnd/eco_vt_clock.tcl,5_4_eco_vt_clock) && \
	  $(call TOP_BE_VT,func,5_4_eco_vt_clock,5_4_eco_vt_func) && \
	  $(call TOP_BE_VT,shift,5_4_eco_vt_func,5_4_eco_vt) && \
	  cp $(TOP_BE_RESULTS)/5_1_grt.sdc $(TOP_BE_RESULTS)/5_4_eco_vt.sdc && \
	  $(call TOP_BE_STATUS,vt,5_4_eco_vt.odb,5_4_eco_vt.sdc,extraction,5_4_eco_vt_clock.log 5_4_eco_vt_func.log \
	    5_4_eco_vt_shift.log))

# fill, the final database, DEF, netlist and SPEF (ORFS writes the database before it extracts), the GDS with the
# partitions' merged in, a picture, and final.odb and final.gds beside the placed database for sign-off
$(TOP_BE_KEYS)/final.key: $(TOP_BE_KEYS)/eco_vt.key .top-force
	$(call top_be_key,$< $(CHANNEL_GDS) flow/common/fill.tcl flow/common/layout_image.py,$(call top_be_settings,fill,end))

$(TOP_BE_KEYS)/final.done: $(TOP_BE_KEYS)/final.key $(TOP_BE_KEYS)/eco_vt.done $(call top_be_redo_if_missing,6_final.gds)
	$(call top_be_stage,$(TOP_BE_RESULTS)/6_final.gds,\
	  rm -f $(TOP_BE_RESULTS)/6_* && \
	  FILL_IN=5_4_eco_vt.odb FILL_OUT=6_1_fill.odb $(call TOP_BE_RUN,flow/common/fill.tcl,6_1_fill) && \
	  cp $(TOP_BE_RESULTS)/5_4_eco_vt.sdc $(TOP_BE_RESULTS)/6_1_fill.sdc && \
	  $(TOP_BE_ORFS) do-6_report do-gds && \
	  $(call TOP_BE_STATUS,final,6_final.odb,6_1_fill.sdc,extraction,6_1_fill.log 6_report.log) && \
	  klayout -zz -r flow/common/layout_image.py -rd placed=$(TOP_BE_RESULTS)/6_final.def \
	  -rd lefs="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(PLATFORM_LEF)/fakeram7_256x256.lef $(TOP_ABSTRACT_DIR)/bnd_channel.lef" \
	  -rd width=1400 -rd height=640 -rd image=$(TOP_BE_WORK)/final.png && \
	  cp $(TOP_BE_RESULTS)/6_final.odb $(TOP_BE_WORK)/final.odb && cp $(TOP_BE_RESULTS)/6_final.gds $(TOP_BE_WORK)/final.gds)

# hand-off views of the routed top: GDS (the partitions' merged in), LEF, netlist, the SDC of both modes, one SPEF for
# every corner as at the partition, and Liberty at slow, typ and fast in func and in shift. Each view is written in a
# session of its own, on the partition's handed-off views of its mode, from the mode's SDC without its
# set_driving_cell, which write_timing_model would count into every arc. The flow's vars.tcl names the partition's
# func views, so each mode gets a vars.tcl of its own beside its views.
TOP_HANDOFF = $(abspath $(HANDOFF))/erdenet_bnd
TOP_HANDOFF_VIEWS = $(TOP_HANDOFF)/views
# corner, mode
TOP_VIEW = ( cd $(TOP_BE_RESULTS) && FLOW_HOME=$(FLOW_HOME) ABSTRACT_VARS=$(TOP_HANDOFF_VIEWS)/$(2)/vars.tcl \
  ABSTRACT_SDC=$(TOP_HANDOFF_VIEWS)/erdenet_bnd.$(2).sdc ABSTRACT_NAME=erdenet_bnd \
  ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=6_final.spef \
  ABSTRACT_OUT=$(TOP_HANDOFF_VIEWS)/$(2) ABSTRACT_CORNER=$(1) openroad -exit -no_init -threads $(TOP_BE_THREADS) \
  -log $(TOP_BE_LOGS)/handoff_$(2)_$(1).log $(CURDIR)/flow/common/abstract.tcl )

# The top's database was built on the partition's views in TOP_ABSTRACT_DIR and its shift hold repaired on those in
# TOP_SHIFT_VIEWS_DIR, so the handed-off partition views must be the same files.
.PHONY: handoff-erdenet_bnd
handoff-erdenet_bnd: $(TOP_BE_KEYS)/final.done handoff-bnd_channel
	rm -rf $(TOP_HANDOFF) && mkdir -p $(TOP_HANDOFF_VIEWS)
	for corner in $(HANDOFF_CORNERS); do \
	  cmp $(TOP_ABSTRACT_DIR)/bnd_channel_$$corner.lib $(HANDOFF_CHANNEL)/bnd_channel_func_$$corner.lib || exit 1; done
	for corner in slow fast; do \
	  cmp $(TOP_SHIFT_VIEWS_DIR)/bnd_channel_$$corner.lib $(HANDOFF_CHANNEL)/bnd_channel_shift_$$corner.lib || exit 1; done
	for mode in func shift; do \
	  mkdir -p $(TOP_HANDOFF_VIEWS)/$$mode $(TOP_HANDOFF_VIEWS)/bnd_channel_$$mode && \
	  ln -s $(HANDOFF_CHANNEL)/bnd_channel.lef $(TOP_HANDOFF_VIEWS)/bnd_channel_$$mode/ && \
	  for corner in $(HANDOFF_CORNERS); do \
	    ln -s $(HANDOFF_CHANNEL)/bnd_channel_$${mode}_$$corner.lib $(TOP_HANDOFF_VIEWS)/bnd_channel_$$mode/bnd_channel_$$corner.lib \
	      || exit 1; \
	  done && \
	  $(TOP_BE_ORFS) CHANNEL_ABSTRACT=$(TOP_HANDOFF_VIEWS)/bnd_channel_$$mode OBJECTS_DIR=$(TOP_HANDOFF_VIEWS)/$$mode \
	    vars > /dev/null && \
	  sed '/^set_driving_cell/d' constraints/erdenet_bnd.$$mode.sdc > $(TOP_HANDOFF_VIEWS)/erdenet_bnd.$$mode.sdc && \
	  grep -q set_driving_cell constraints/erdenet_bnd.$$mode.sdc && \
	  ! grep -q set_driving_cell $(TOP_HANDOFF_VIEWS)/erdenet_bnd.$$mode.sdc || exit 1; \
	done
	{ flock 9; $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(call TOP_VIEW,$(corner),$(mode)) &&)) true; } \
	  9>$(TOP_BE_LOCK)
	for mode in func shift; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    mv $(TOP_HANDOFF_VIEWS)/$$mode/erdenet_bnd_$$corner.lib $(TOP_HANDOFF)/erdenet_bnd_$${mode}_$$corner.lib || exit 1; \
	  done; done
	cmp $(TOP_HANDOFF_VIEWS)/func/erdenet_bnd.lef $(TOP_HANDOFF_VIEWS)/shift/erdenet_bnd.lef
	mv $(TOP_HANDOFF_VIEWS)/func/erdenet_bnd.lef $(TOP_HANDOFF)/
	cp $(TOP_BE_RESULTS)/6_final.gds $(TOP_HANDOFF)/erdenet_bnd.gds
	cp $(TOP_BE_RESULTS)/6_final.v $(TOP_HANDOFF)/erdenet_bnd.v
	cp $(TOP_BE_RESULTS)/6_final.spef $(TOP_HANDOFF)/erdenet_bnd_slow_typ_fast.spef
	cp constraints/erdenet_bnd.func.sdc constraints/erdenet_bnd.shift.sdc $(TOP_HANDOFF)/
	rm -rf $(TOP_HANDOFF_VIEWS)
	$(call HANDOFF_MANIFEST,$(TOP_HANDOFF),erdenet_bnd)

# the egress window of the registers that m_axis_tready reaches, on one stage's database in the results folder
# (WINDOW_STAGE, the database's name without .odb), with wires estimated from placement or extracted (WINDOW_SPEF),
# and the trials that flow/erdenet_bnd/egress_window.tcl describes (WINDOW_TRIAL_MASTERS, WINDOW_TRIAL_READY); the
# figures go to the reports folder. It reads the database only, and runs beside a stage.
WINDOW_STAGE ?= 4_1_cts
.PHONY: egress-window
egress-window:
	mkdir -p $(TOP_BE_REPORTS)
	WINDOW_ODB=$(abspath $(TOP_BE_RESULTS))/$(WINDOW_STAGE).odb \
	  WINDOW_REPORT=$(TOP_BE_REPORTS)/egress_window_$(WINDOW_STAGE).txt WINDOW_SPEF=$(WINDOW_SPEF) \
	  WINDOW_TRIAL_MASTERS="$(WINDOW_TRIAL_MASTERS)" WINDOW_TRIAL_READY=$(WINDOW_TRIAL_READY) \
	  $(call TOP_BE_RUN,flow/erdenet_bnd/egress_window.tcl,egress_window_$(WINDOW_STAGE))
