FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
# The partition's flow repeats exactly only at one thread count; its signed-off build ran at 8.
NUM_CORES ?= 8
export TMPDIR ?= /tmp

.DEFAULT_GOAL := help
.NOTPARALLEL:
.PHONY: help ci FORCE

# parts kept by their own owners
CI_TARGETS := ci-function ci-flow
-include model/model.mk
-include tests/ci.mk
-include tests/scan.mk
-include tests/own_checks.mk
-include tests/handoff.mk
-include tests/ingress_doc.mk
-include flow/erdenet_bnd/rules.mk
-include tb/bench.mk
ifeq ($(wildcard tb/bench.mk),)
ifneq ($(wildcard tests/run_bench.sh),)
.PHONY: bench
bench:
	bash tests/run_bench.sh
endif
endif

# stage keys
# A key holds a hash of a stage's inputs and is rewritten only when that hash changes, so a stage is redone when the
# content of its inputs changes and never for a file's date alone.
# The new hash goes to a file named for the shell's process, so that two makes that check one key side by side (make
# signoff runs the partition's checks beside the top's flow) never take each other's file.
define content_key
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo '$(2)'; sha256sum $(1) /dev/null; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

# channel partition
# CHANNEL_PARAMS (e.g. "DESC_DEPTH 8") and CHANNEL_VARIANT serve studies in the build folder. The hardened block is
# always built from the RTL's own defaults.
CHANNEL := build/flow/bnd_channel
CHANNEL_VARIANT ?= base
CHANNEL_PARAMS ?=
CHANNEL_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bnd_channel.json'))['files']))")
CHANNEL_RESULTS := $(CHANNEL)/results/asap7/bnd_channel/$(CHANNEL_VARIANT)
CHANNEL_LOGS := $(CHANNEL)/logs/asap7/bnd_channel/$(CHANNEL_VARIANT)
CHANNEL_KEYS := $(CHANNEL)/keys/$(CHANNEL_VARIANT)
CHANNEL_VARS := $(CHANNEL)/objects/asap7/bnd_channel/$(CHANNEL_VARIANT)/vars.tcl
CHANNEL_CONFIG := flow/bnd_channel/config.mk
CHANNEL_SDC := constraints/bnd_channel.func.sdc constraints/bnd_channel.shift.sdc
CHANNEL_PERIOD := $(shell sed -nE 's/.*-period\s+(\S+).*/\1/p' constraints/bnd_channel.func.sdc | head -1)

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_CHANNEL = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(CHANNEL_CONFIG)) WORK_HOME=$(abspath $(CHANNEL)) FLOW_VARIANT=$(CHANNEL_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(CHANNEL_PARAMS),VERILOG_TOP_PARAMS='$(CHANNEL_PARAMS)') \
  BND_CHANNEL_FILES='$(abspath $(CHANNEL_RTL))'

OPENROAD_CHANNEL = cd $(CHANNEL_RESULTS) && openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth-bnd_channel floorplan-bnd_channel place-bnd_channel report-bnd_channel abstract-bnd_channel \
  check-bnd_channel early-bnd_channel ci-flow clean-bnd_channel

synth-bnd_channel: $(CHANNEL_KEYS)/synth.done
floorplan-bnd_channel: $(CHANNEL_KEYS)/floorplan.done
place-bnd_channel: $(CHANNEL_KEYS)/place.done
report-bnd_channel: $(CHANNEL_KEYS)/report.done
abstract-bnd_channel: $(CHANNEL_KEYS)/abstract.done

# synthesis reads only the settings of the configuration's first section
CHANNEL_SYNTH_SETTINGS := $(shell sed -n '/^\# synthesis/,/^\# timing/p' $(CHANNEL_CONFIG) | grep '^export' | sha256sum | cut -c1-16)

$(CHANNEL_KEYS)/synth.key: FORCE
	$(call content_key,$(CHANNEL_RTL) flow/bnd_channel/synth_canonicalize.tcl,$(CHANNEL_SYNTH_SETTINGS) $(CHANNEL_PARAMS) $(DONT_USE) $(CHANNEL_PERIOD))

# A stage runs when its key differs from the one that it last ran with, or when its result is missing. A key that
# changed and changed back costs a touch.
redo_if_missing = $(if $(wildcard $(CHANNEL_RESULTS)/$(1)),,FORCE)
define stage
	@if cmp -s $(word 1,$^) $@ && [ -e $(1) ]; then touch $@; else \
	  $(2) && cp $(word 1,$^) $@; fi
endef

$(CHANNEL_KEYS)/synth.done: $(CHANNEL_KEYS)/synth.key $(call redo_if_missing,1_synth.odb)
	$(call stage,$(CHANNEL_RESULTS)/1_synth.odb,\
	  $(ORFS_CHANNEL) do-yosys-canonicalize && $(ORFS_CHANNEL) do-yosys && $(ORFS_CHANNEL) do-1_synth)

# Each later stage reads the settings of its own sections of the configuration, from its first heading up to the next
# stage's first heading.
channel_settings = $(shell sed -n '/^\# $(1)/,/^\# $(2)/p' $(CHANNEL_CONFIG) | grep '^export' | sha256sum | cut -c1-16)

$(CHANNEL_KEYS)/floorplan.key: $(CHANNEL_KEYS)/synth.key FORCE
	$(call content_key,$< $(CHANNEL_SDC) flow/common/scan.tcl \
	  flow/bnd_channel/pins.tcl flow/bnd_channel/floorplan.tcl flow/bnd_channel/pdn.tcl,$(call channel_settings,timing,clock tree))

# The floorplan reads the committed SDC afresh, so a constraint change redoes no synthesis.
$(CHANNEL_KEYS)/floorplan.done: $(CHANNEL_KEYS)/floorplan.key $(CHANNEL_KEYS)/synth.done $(call redo_if_missing,2_floorplan.odb)
	$(call stage,$(CHANNEL_RESULTS)/2_floorplan.odb,\
	  cp constraints/bnd_channel.func.sdc $(CHANNEL_RESULTS)/1_synth.sdc && $(ORFS_CHANNEL) do-floorplan)

$(CHANNEL_KEYS)/place.key: $(CHANNEL_KEYS)/floorplan.key FORCE
	$(call content_key,$< flow/bnd_channel/scan_stitch.tcl flow/bnd_channel/detail_place.tcl,)

$(CHANNEL_KEYS)/place.done: $(CHANNEL_KEYS)/place.key $(CHANNEL_KEYS)/floorplan.done $(call redo_if_missing,3_place.odb)
	$(call stage,$(CHANNEL_RESULTS)/3_place.odb,$(ORFS_CHANNEL) do-place)

$(CHANNEL_KEYS)/report.key: $(CHANNEL_KEYS)/place.key FORCE
	$(call content_key,$< flow/common/report_placed.tcl flow/common/layout_image.py,)

CHANNEL_REPORTS := $(CHANNEL)/reports/asap7/bnd_channel/$(CHANNEL_VARIANT)
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

CHANNEL_REPORT = ( cd $(CHANNEL_RESULTS) && FLOW_HOME=$(FLOW_HOME) REPORT_VARS=$(abspath $(CHANNEL_VARS)) \
  REPORT_SDC=$(abspath constraints/bnd_channel.func.sdc) REPORT_OUT=$(abspath $(CHANNEL_REPORTS)) \
  openroad -exit -no_init -threads $(NUM_CORES) -log $(abspath $(CHANNEL_LOGS))/report_placed.log \
  $(abspath flow/common/report_placed.tcl) ) && \
  klayout -zz -r flow/common/layout_image.py -rd placed=$(CHANNEL_REPORTS)/placed.def \
  -rd lefs="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef)" \
  -rd image=$(CHANNEL_REPORTS)/placed.png

$(CHANNEL_KEYS)/report.done: $(CHANNEL_KEYS)/report.key $(CHANNEL_KEYS)/place.done
	$(call stage,$(CHANNEL_REPORTS)/placed.png,$(ORFS_CHANNEL) vars > /dev/null && $(CHANNEL_REPORT))

# clock tree, routing, ECO, fill and GDS
# Each stage saves its database and adds a line of figures to STATUS.txt. Stages own the results folder one at a time,
# so a second make, such as the top's for the views, waits for a running stage and then finds it done.
CHANNEL_STATUS_FILE := $(abspath $(CHANNEL))/STATUS.txt
CHANNEL_LOCK := $(CHANNEL)/stage.lock
CHANNEL_RUN = $(ORFS_CHANNEL) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# stage name, database, SDC, parasitics, logs
CHANNEL_STATUS = STAGE_NAME=$(1) STAGE_ODB=$(2) STAGE_SDC=$(3) STAGE_PARASITICS=$(4) \
  STAGE_LOGS="$(addprefix $(abspath $(CHANNEL_LOGS))/,$(5))" STATUS_FILE=$(CHANNEL_STATUS_FILE) \
  CLOCK_REPORT=$(abspath $(CHANNEL_REPORTS))/clocks_$(1).txt \
  $(call CHANNEL_RUN,flow/common/report_stage.tcl,status_$(1))

define locked_stage
	@mkdir -p $(CHANNEL_REPORTS) && { flock 9; if cmp -s $(word 1,$^) $@ && [ -e $(1) ]; then touch $@; else \
	  $(2) && cp $(word 1,$^) $@; fi; } 9>$(CHANNEL_LOCK)
endef

.PHONY: cts-bnd_channel grt-bnd_channel route-bnd_channel eco-bnd_channel final-bnd_channel signoff-bnd_channel

cts-bnd_channel: $(CHANNEL_KEYS)/cts.done
grt-bnd_channel: $(CHANNEL_KEYS)/grt.done
route-bnd_channel: $(CHANNEL_KEYS)/route.done
eco-bnd_channel: $(CHANNEL_KEYS)/eco.done
final-bnd_channel: $(CHANNEL_KEYS)/final.done

# The tree stage repairs func at both corners on the built tree, then shift's hold in a session of its own.
$(CHANNEL_KEYS)/cts.key: $(CHANNEL_KEYS)/place.key FORCE
	$(call content_key,$< $(addprefix flow/bnd_channel/,pre_cts.tcl post_cts.tcl ingress_delay.tcl shift_hold.tcl) \
	  flow/common/clock_report.tcl,$(call channel_settings,clock tree,global route))

$(CHANNEL_KEYS)/cts.done: $(CHANNEL_KEYS)/cts.key $(CHANNEL_KEYS)/place.done $(call redo_if_missing,4_cts.odb)
	$(call locked_stage,$(CHANNEL_RESULTS)/4_cts.odb,\
	  rm -f $(CHANNEL_RESULTS)/4_cts.odb && $(ORFS_CHANNEL) do-4_1_cts && \
	  SHIFT_HOLD_IN=4_1_cts.odb SHIFT_HOLD_OUT=4_cts.odb $(call CHANNEL_RUN,flow/bnd_channel/shift_hold.tcl,4_2_shift_hold) && \
	  $(call CHANNEL_STATUS,cts,4_cts.odb,4_cts.sdc,placement,4_1_cts.log 4_2_shift_hold.log))

$(CHANNEL_KEYS)/grt.key: $(CHANNEL_KEYS)/cts.key FORCE
	$(call content_key,$<,$(call channel_settings,global route,detailed route))

$(CHANNEL_KEYS)/grt.done: $(CHANNEL_KEYS)/grt.key $(CHANNEL_KEYS)/cts.done $(call redo_if_missing,5_1_grt.odb)
	$(call locked_stage,$(CHANNEL_RESULTS)/5_1_grt.odb,\
	  rm -f $(CHANNEL_RESULTS)/5_1_grt.odb && $(ORFS_CHANNEL) do-5_1_grt && \
	  $(call CHANNEL_STATUS,grt,5_1_grt.odb,5_1_grt.sdc,global_routing,5_1_grt.log))

$(CHANNEL_KEYS)/route.key: $(CHANNEL_KEYS)/grt.key FORCE
	$(call content_key,$< flow/bnd_channel/pre_route.tcl,$(call channel_settings,detailed route,eco))

$(CHANNEL_KEYS)/route.done: $(CHANNEL_KEYS)/route.key $(CHANNEL_KEYS)/grt.done $(call redo_if_missing,5_2_route.odb)
	$(call locked_stage,$(CHANNEL_RESULTS)/5_2_route.odb,\
	  rm -f $(CHANNEL_RESULTS)/5_2_route.odb && $(ORFS_CHANNEL) do-5_2_route && \
	  $(call CHANNEL_STATUS,route,5_2_route.odb,5_1_grt.sdc,extraction,5_2_route.log))

# The ECO reads the routed database and its extracted parasitics, repairs func and then shift's hold, and writes
# 5_3_eco.odb. A round with nothing to repair copies its database, whose parasitics are then those already extracted.
CHANNEL_EXTRACT = EXTRACT_IN=$(1).odb EXTRACT_SPEF=$(abspath $(CHANNEL_RESULTS))/$(1).spef \
  $(call CHANNEL_RUN,flow/common/extract.tcl,$(1)_extract)
CHANNEL_ECO = ECO_MODE=$(1) ECO_IN=$(2).odb ECO_OUT=$(3).odb ECO_SPEF=$(abspath $(CHANNEL_RESULTS))/$(2).spef \
  $(call CHANNEL_RUN,flow/bnd_channel/eco.tcl,5_3_eco_$(1))

$(CHANNEL_KEYS)/eco.key: $(CHANNEL_KEYS)/route.key FORCE
	$(call content_key,$< flow/bnd_channel/eco.tcl flow/common/extract.tcl,$(call channel_settings,eco,fill))

$(CHANNEL_KEYS)/eco.done: $(CHANNEL_KEYS)/eco.key $(CHANNEL_KEYS)/route.done $(call redo_if_missing,5_3_eco.odb)
	$(call locked_stage,$(CHANNEL_RESULTS)/5_3_eco.odb,\
	  rm -f $(CHANNEL_RESULTS)/5_3_eco*.odb && \
	  $(call CHANNEL_EXTRACT,5_2_route) && $(call CHANNEL_ECO,func,5_2_route,5_3_eco_func) && \
	  { cmp -s $(CHANNEL_RESULTS)/5_2_route.odb $(CHANNEL_RESULTS)/5_3_eco_func.odb && \
	    cp $(CHANNEL_RESULTS)/5_2_route.spef $(CHANNEL_RESULTS)/5_3_eco_func.spef || \
	    $(call CHANNEL_EXTRACT,5_3_eco_func); } && $(call CHANNEL_ECO,shift,5_3_eco_func,5_3_eco) && \
	  cp $(CHANNEL_RESULTS)/5_1_grt.sdc $(CHANNEL_RESULTS)/5_3_eco.sdc && \
	  $(call CHANNEL_STATUS,eco,5_3_eco.odb,5_3_eco.sdc,extraction,5_3_eco_func.log 5_3_eco_shift.log))

# fill, the final database, DEF, netlist and SPEF (ORFS writes the database before it extracts), the GDS and a picture
$(CHANNEL_KEYS)/final.key: $(CHANNEL_KEYS)/eco.key FORCE
	$(call content_key,$< flow/common/fill.tcl flow/common/layout_image.py,$(call channel_settings,fill,end))

$(CHANNEL_KEYS)/final.done: $(CHANNEL_KEYS)/final.key $(CHANNEL_KEYS)/eco.done $(call redo_if_missing,6_final.gds)
	$(call locked_stage,$(CHANNEL_RESULTS)/6_final.gds,\
	  rm -f $(CHANNEL_RESULTS)/6_* && \
	  FILL_IN=5_3_eco.odb FILL_OUT=6_1_fill.odb $(call CHANNEL_RUN,flow/common/fill.tcl,6_1_fill) && \
	  cp $(CHANNEL_RESULTS)/5_3_eco.sdc $(CHANNEL_RESULTS)/6_1_fill.sdc && \
	  $(ORFS_CHANNEL) do-6_report do-gds && \
	  $(call CHANNEL_STATUS,final,6_final.odb,6_1_fill.sdc,extraction,6_1_fill.log 6_report.log) && \
	  klayout -zz -r flow/common/layout_image.py -rd placed=$(CHANNEL_RESULTS)/6_final.def \
	  -rd lefs="$(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef)" \
	  -rd image=$(CHANNEL_REPORTS)/final.png)

# timing views of the routed partition, one corner a session
CHANNEL_ABSTRACT := $(abspath $(CHANNEL))/abstract

$(CHANNEL_KEYS)/abstract.key: $(CHANNEL_KEYS)/final.key FORCE
	$(call content_key,$< flow/common/abstract.tcl,)

# The top balances its tree against these views, and the LEF carries the pins and the M6 supply pins. The views are
# written beside the old ones and replace them once all are done.
# corner, mode, folder, log stem
CHANNEL_VIEW = ( cd $(CHANNEL_RESULTS) && FLOW_HOME=$(FLOW_HOME) ABSTRACT_VARS=$(abspath $(CHANNEL_VARS)) \
  ABSTRACT_SDC=$(abspath constraints/bnd_channel.$(2).sdc) ABSTRACT_NAME=bnd_channel \
  ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=6_final.spef \
  ABSTRACT_OUT=$(3)/new ABSTRACT_CORNER=$(1) openroad -exit -no_init -threads $(NUM_CORES) \
  -log $(abspath $(CHANNEL_LOGS))/$(4)_$(1).log $(abspath flow/common/abstract.tcl) )
# folder, mode, corners, log stem
CHANNEL_VIEWS = $(ORFS_CHANNEL) vars > /dev/null && rm -rf $(1)/new && mkdir -p $(1)/new && \
  $(foreach corner,$(3),$(call CHANNEL_VIEW,$(corner),$(2),$(1),$(4)) &&) mv $(1)/new/* $(1)/ && rmdir $(1)/new

$(CHANNEL_KEYS)/abstract.done: $(CHANNEL_KEYS)/abstract.key $(CHANNEL_KEYS)/final.done
	$(call locked_stage,$(CHANNEL_ABSTRACT)/bnd_channel_fast.lib,$(call CHANNEL_VIEWS,$(CHANNEL_ABSTRACT),func,slow typ fast,abstract))

# shift timing views of the routed partition, one corner a session
# In shift the receive registers hang on the partition's scan_clk pin through its clock mux, which the func views do
# not show. The top's ECO repairs shift's hold on these views.
CHANNEL_SHIFT_VIEWS := $(abspath $(CHANNEL))/shift_views

$(CHANNEL_KEYS)/shift_views.key: $(CHANNEL_KEYS)/final.key FORCE
	$(call content_key,$< flow/common/abstract.tcl constraints/bnd_channel.shift.sdc,)

$(CHANNEL_KEYS)/shift_views.done: $(CHANNEL_KEYS)/shift_views.key $(CHANNEL_KEYS)/final.done
	$(call locked_stage,$(CHANNEL_SHIFT_VIEWS)/bnd_channel_fast.lib,$(call CHANNEL_VIEWS,$(CHANNEL_SHIFT_VIEWS),shift,slow fast,shift_view))

.PHONY: shift-views-bnd_channel
shift-views-bnd_channel: $(CHANNEL_KEYS)/shift_views.done

# timing views of the placed partition, ideal clocks and estimated wires, for the top's early check
CHANNEL_PLACED_VIEWS := $(abspath $(CHANNEL))/views_placed

.PHONY: views-placed-bnd_channel
views-placed-bnd_channel: $(CHANNEL_KEYS)/place.done
	$(ORFS_CHANNEL) vars > /dev/null
	rm -rf $(CHANNEL_PLACED_VIEWS) && mkdir -p $(CHANNEL_PLACED_VIEWS)
	for corner in slow typ fast; do \
	  ( cd $(CHANNEL_RESULTS) && FLOW_HOME=$(FLOW_HOME) ABSTRACT_VARS=$(abspath $(CHANNEL_VARS)) \
	    ABSTRACT_SDC=$(abspath constraints/bnd_channel.func.sdc) ABSTRACT_NAME=bnd_channel ABSTRACT_ODB=3_place.odb \
	    ABSTRACT_OUT=$(CHANNEL_PLACED_VIEWS) ABSTRACT_CORNER=$$corner openroad -exit -no_init -threads $(NUM_CORES) \
	    -log $(abspath $(CHANNEL_LOGS))/views_placed_$$corner.log $(abspath flow/common/abstract.tcl) ) || exit 1; \
	done

# sign-off of the routed partition, every group
# The top's sign-off takes the partition's layout as checked from this run, on the same GDS.
CHANNEL_SIGNOFF_OUT ?= build/signoff/bnd_channel

signoff-bnd_channel: $(CHANNEL_KEYS)/abstract.done
	$(SIGNOFF) run signoff/bnd_channel.toml --out $(CHANNEL_SIGNOFF_OUT) -j $(NUM_CORES)

# hand-off views of the routed partition
# GDS, LEF, netlist, the SDC of both modes, parasitics and Liberty at slow, typ and fast in func and in shift, each
# view written in a session of its own from its mode's SDC without the port drivers and derates. The shift views at
# slow and fast are those that the top's ECO reads, and typ is written here. The kit has one set of extraction rules,
# so one SPEF serves every corner and is named so.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_CHANNEL = $(abspath $(HANDOFF))/bnd_channel

# manifest of a level's hand-off folder: every file with its size and sha256, and the commit of the tree that wrote
# them, marked modified when the tree differs from it; folder, level
HANDOFF_MANIFEST = cd $(1) && { \
  echo "\# generated by make handoff-$(2), not edited by hand"; \
  echo "\# one SPEF serves the slow, typ and fast corners, since the kit has one set of extraction rules"; \
  echo "commit $$(git -C $(CURDIR) rev-parse HEAD)"; \
  if [ -z "$$(git -C $(CURDIR) status --porcelain)" ]; then echo "tree clean"; else echo "tree modified"; fi; \
  for file in $$(ls | grep -v '^MANIFEST'); do \
    echo "file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file"; done; \
  } > MANIFEST.txt.new && mv MANIFEST.txt.new MANIFEST.txt

.PHONY: handoff-bnd_channel
handoff-bnd_channel: $(CHANNEL_KEYS)/abstract.done $(CHANNEL_KEYS)/shift_views.done
	rm -rf $(HANDOFF_CHANNEL) && mkdir -p $(HANDOFF_CHANNEL)/views
	cmp $(CHANNEL_ABSTRACT)/bnd_channel.lef $(CHANNEL_SHIFT_VIEWS)/bnd_channel.lef
	{ flock 9; $(call CHANNEL_VIEWS,$(HANDOFF_CHANNEL)/views,shift,typ,handoff_shift_view); } 9>$(CHANNEL_LOCK)
	mv $(HANDOFF_CHANNEL)/views/bnd_channel_typ.lib $(HANDOFF_CHANNEL)/bnd_channel_shift_typ.lib && rmdir $(HANDOFF_CHANNEL)/views
	for corner in slow fast; do \
	  cp $(CHANNEL_SHIFT_VIEWS)/bnd_channel_$$corner.lib $(HANDOFF_CHANNEL)/bnd_channel_shift_$$corner.lib || exit 1; done
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(CHANNEL_ABSTRACT)/bnd_channel_$$corner.lib $(HANDOFF_CHANNEL)/bnd_channel_func_$$corner.lib || exit 1; done
	cp $(CHANNEL_ABSTRACT)/bnd_channel.lef $(HANDOFF_CHANNEL)/
	cp $(CHANNEL_RESULTS)/6_final.gds $(HANDOFF_CHANNEL)/bnd_channel.gds
	cp $(CHANNEL_RESULTS)/6_final.v $(HANDOFF_CHANNEL)/bnd_channel.v
	cp $(CHANNEL_RESULTS)/6_final.spef $(HANDOFF_CHANNEL)/bnd_channel_slow_typ_fast.spef
	cp constraints/bnd_channel.func.sdc constraints/bnd_channel.shift.sdc $(HANDOFF_CHANNEL)/
	$(call HANDOFF_MANIFEST,$(HANDOFF_CHANNEL),bnd_channel)

# continuous integration: the partition through placement, held to its constraints, floorplan and scan targets
CHANNEL_PLACED := $(CHANNEL_RESULTS)/3_place.odb

CHANNEL_CHECK = cd $(CHANNEL_RESULTS) && FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(abspath $(CHANNEL_VARS)) \
  CHECK_ODB=$(abspath $(CHANNEL_PLACED)) CHECK_FLOORPLAN_ODB=$(abspath $(CHANNEL_RESULTS))/2_floorplan.odb

check-bnd_channel: $(CHANNEL_KEYS)/place.done
	$(ORFS_CHANNEL) vars > /dev/null
	$(CHANNEL_CHECK) CHECK_SDC=$(abspath constraints/bnd_channel.func.sdc) \
	  openroad -exit -no_init -threads $(NUM_CORES) $(abspath flow/common/check_placed.tcl)
	$(CHANNEL_CHECK) CHECK_SDC=$(abspath constraints/bnd_channel.shift.sdc) CHECK_ENDPOINTS=0 \
	  openroad -exit -no_init -threads $(NUM_CORES) $(abspath flow/common/check_placed.tcl)
	$(CHANNEL_CHECK) CHECK_SDC=$(abspath constraints/bnd_channel.func.sdc) CHECK_TARGETS="$(abspath $(wildcard flow/bnd_channel/targets*))" \
	  openroad -exit -no_init -threads $(NUM_CORES) $(abspath scripts/check_floorplan.tcl)

early-bnd_channel: $(CHANNEL_KEYS)/place.done
	$(SIGNOFF) run signoff/bnd_channel.toml --early $(CHANNEL_PLACED)

# the placed partition's chains are flushed too
ci-flow: check-bnd_channel early-bnd_channel
	$(MAKE) --no-print-directory scan-shift-bnd_channel SCAN_CHANNEL_NETLIST=$(CHANNEL_PLACED)

ci: $(CI_TARGETS)

# every level from its sources to GDS, ECOs included, then the sign-off command and the project's own checks of both
# levels. Steps that do not wait for each other run side by side: the top's synthesis beside the partition's flow,
# the partition's sign-off and checks beside the top's flow, and the top's hand-off, scan and own checks beside its
# sign-off, which reads the partition's sign-off run and so starts after it. Each side branch writes its own log in
# SIGNOFF_LOGS, printed when it ends. Every step is run (make -k) and the target fails if any step failed. The thread
# counts are fixed so that a run repeats exactly: the top's flow at TOP_BE_THREADS (12) with the partition's branch at
# 3, and the top's sign-off at 10 with its checks at 2 to 4.
SIGNOFF_OUT := build/signoff_release
SIGNOFF_THREADS ?= 4
SIGNOFF_LOGS := build/logs/signoff
SIGNOFF_CHANNEL_THREADS ?= 3
SIGNOFF_TOP_THREADS ?= 10
SUBMAKE = $(MAKE) -k --no-print-directory

.PHONY: signoff signoff-steps signoff-run-bnd_channel signoff-run-erdenet_bnd signoff-channel-steps signoff-top-steps
signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.log
	@rc=0; start=$$(date +%s); \
	stamp() { echo "make signoff: $$1 at $$(( ($$(date +%s) - start) / 60 )) min"; }; \
	branch() { cat $(SIGNOFF_LOGS)/$$1.log; if [ $$2 -eq 0 ]; then stamp "$$1 done"; else stamp "$$1 FAILED"; rc=1; fi; }; \
	{ $(SUBMAKE) synth-erdenet_bnd > $(SIGNOFF_LOGS)/top_synthesis.log 2>&1; } & top_synth=$$!; \
	$(SUBMAKE) abstract-bnd_channel shift-views-bnd_channel || rc=1; stamp "partition views"; \
	wait $$top_synth; branch top_synthesis $$?; \
	{ $(SUBMAKE) signoff-run-bnd_channel SIGNOFF_THREADS=$(SIGNOFF_CHANNEL_THREADS); first=$$?; \
	  $(SUBMAKE) signoff-channel-steps OWN_THREADS=$(SIGNOFF_CHANNEL_THREADS) NUM_CORES=$(SIGNOFF_CHANNEL_THREADS) && \
	  [ $$first -eq 0 ]; } \
	  > $(SIGNOFF_LOGS)/partition_signoff_and_checks.log 2>&1 & channel=$$!; \
	$(SUBMAKE) final-erdenet_bnd || rc=1; stamp "top final database"; \
	wait $$channel; branch partition_signoff_and_checks $$?; \
	{ $(SUBMAKE) signoff-run-erdenet_bnd SIGNOFF_THREADS=$(SIGNOFF_TOP_THREADS) \
	    > $(SIGNOFF_LOGS)/top_signoff.log 2>&1; } & top_signoff=$$!; \
	$(SUBMAKE) signoff-top-steps OWN_THREADS=2 TOP_BE_THREADS=4 TOP_THREADS=4 NUM_CORES=2 || rc=1; \
	stamp "top hand-off and checks"; \
	wait $$top_signoff; branch top_signoff $$?; \
	if [ $$rc -eq 0 ]; then stamp "every step passed"; else stamp "a step FAILED"; fi; exit $$rc

# the same steps one after another
signoff-steps: signoff-run-bnd_channel signoff-channel-steps signoff-run-erdenet_bnd signoff-top-steps

signoff-channel-steps: handoff-bnd_channel scan-shift-bnd_channel own-checks-bnd_channel check-bnd_channel

signoff-top-steps: handoff-erdenet_bnd scan-shift-erdenet_bnd own-checks-erdenet_bnd check-erdenet_bnd

# the partition's run goes where the top's configuration looks for it (channel_run)
signoff-run-bnd_channel: $(CHANNEL_KEYS)/abstract.done
	$(SIGNOFF) run signoff/bnd_channel.toml --out $(CHANNEL_SIGNOFF_OUT) -j $(SIGNOFF_THREADS)

# SIGNOFF_TOP_ARGS=--record writes the top's figures to runs/signoff.csv, for a top whose record is of an earlier pass
SIGNOFF_TOP_ARGS ?=
signoff-run-erdenet_bnd: final-erdenet_bnd
	$(SIGNOFF) run signoff/erdenet_bnd.toml --out $(SIGNOFF_OUT)/erdenet_bnd -j $(SIGNOFF_THREADS) $(SIGNOFF_TOP_ARGS)

clean-bnd_channel:
	rm -rf $(CHANNEL_STATUS_FILE) $(CHANNEL)/results/asap7/bnd_channel/$(CHANNEL_VARIANT) $(CHANNEL_LOGS) $(CHANNEL_KEYS) \
	  $(CHANNEL)/reports/asap7/bnd_channel/$(CHANNEL_VARIANT) $(CHANNEL)/objects/asap7/bnd_channel/$(CHANNEL_VARIANT)

help:
	@echo "targets: synth-bnd_channel floorplan-bnd_channel place-bnd_channel report-bnd_channel cts-bnd_channel"
	@echo "         grt-bnd_channel route-bnd_channel eco-bnd_channel final-bnd_channel abstract-bnd_channel signoff-bnd_channel"
	@echo "         check-bnd_channel early-bnd_channel ci-flow ci clean-bnd_channel"
