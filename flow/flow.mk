# PHYSICAL DESIGN
FLOW_HOME    ?= /opt/orfs/flow
FLOW_DIR     := flow
FLOW_WORK    ?= build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/cnb/base
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/cnb/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/cnb/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/cnb/base
PLACED_ODB   := $(FLOW_RESULTS)/3_place.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME)
# From timing repair after placement on, repair may use SLVT.
ORFS_LATE = $(ORFS) ALLOW_SLVT=1

.PHONY: FORCE synth floorplan place place-global cts route finish eco check-place placed-image routed-image \
  floorplan-image flow-report

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place-global: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(PLACED_ODB)
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.gds

# STAGE KEYS
# Each stage records its key when it ends without error, and is redone when the key differs or
# its result is missing. File dates are never compared, because a restored build folder carries
# new ones. The key is the sha256 of the committed files that the stage reads and of the key of
# the stage before it, so a change redoes every later stage. Every byte counts, comments
# included. ORFS, the kit and the tools are not in the keys, so the build folder is emptied
# when they change.
FLOW_KEYS := $(FLOW_WORK)/keys
stage_key = $(firstword $(shell { echo $(1); sha256sum $(2); } | sha256sum))
redo = $(if $(filter $($(1)_KEY),$(file < $(FLOW_KEYS)/$(1))),,FORCE)
record = mkdir -p $(FLOW_KEYS) && echo $($(1)_KEY) > $(FLOW_KEYS)/$(1)

# SYNTHESIS
# ABC maps to the core period of cnb_flow.sdc. ORFS copies the period to clock_period.txt and
# writes that file again only when the one-line wrapper cnb.sdc is newer, so it is removed
# before each synthesis. The database is rebuilt from the netlist alone when only the
# constraints change.
NETLIST_KEY := $(call stage_key,,$(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk $(sort $(wildcard rtl/*.sv)) \
  $(FLOW_DIR)/synth.tcl constraints/cnb_flow.sdc)

$(FLOW_RESULTS)/1_2_yosys.v: $(call redo,NETLIST)
	rm -f $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys
	$(call record,NETLIST)

SYNTH_KEY := $(call stage_key,$(NETLIST_KEY),$(sort $(wildcard constraints/*.sdc)) $(FLOW_DIR)/cnb.sdc)

$(FLOW_RESULTS)/1_synth.odb: $(call redo,SYNTH) | $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth
	$(call record,SYNTH)

FORCE:

# FLOORPLAN
FLOORPLAN_HOOKS = $(addprefix $(FLOW_DIR)/,outline.tcl scan_swap.tcl macros.tcl keepout.tcl pdn.tcl)
FLOORPLAN_KEY := $(call stage_key,$(SYNTH_KEY),$(FLOW_DIR)/floorplan.py $(FLOORPLAN_HOOKS) $(FLOW_DIR)/parasitics.tcl)

$(FLOW_OBJECTS)/floorplan.tcl: $(call redo,FLOORPLAN) | $(FLOW_RESULTS)/1_synth.odb
	python3 $(FLOW_DIR)/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --tcl $@ --report $(FLOW_REPORTS)/floorplan.txt

$(FLOW_RESULTS)/2_floorplan.odb: $(call redo,FLOORPLAN) | $(FLOW_OBJECTS)/floorplan.tcl
	$(ORFS) do-floorplan
	$(call record,FLOORPLAN)

# PLACEMENT
# The lane regions' setting is part of the key, so that switching it redoes placement.
LANE_REGIONS ?= 0
PLACE_GLOBAL_KEY := $(call stage_key,$(FLOORPLAN_KEY) regions$(LANE_REGIONS),$(addprefix $(FLOW_DIR)/,pins.tcl \
  connect.tcl scan_stitch.tcl lane_regions.tcl))

$(FLOW_RESULTS)/3_3_place_gp.odb: $(call redo,PLACE_GLOBAL) | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call record,PLACE_GLOBAL)

PLACE_KEY := $(PLACE_GLOBAL_KEY)

$(PLACED_ODB): $(call redo,PLACE) | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(ORFS_LATE) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $@
	$(call record,PLACE)

# Fails on an unconstrained endpoint, an SDC name that matches nothing, a misplaced macro or
# the keep-out, and an unconnected supply.
check-place: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_DIR)/checks.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/checks.tcl) RUN_LOG_NAME_STEM=checks \
	  CNB_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# CLOCK TREE, ROUTING AND FINISHING
CTS_KEY := $(call stage_key,$(PLACE_KEY),$(addprefix $(FLOW_DIR)/,cts_pre.tcl cts_post.tcl cts_leaves.tcl scan_reorder.tcl))

$(FLOW_RESULTS)/4_cts.odb: $(call redo,CTS) | $(PLACED_ODB)
	$(ORFS_LATE) do-cts
	$(call record,CTS)

ROUTE_KEY := $(CTS_KEY)

$(FLOW_RESULTS)/5_route.odb: $(call redo,ROUTE) | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS_LATE) do-route
	$(call record,ROUTE)

FINISH_KEY := $(ROUTE_KEY)

$(FLOW_RESULTS)/6_final.gds: $(call redo,FINISH) | $(FLOW_RESULTS)/5_route.odb
	$(ORFS_LATE) do-finish
	$(ORFS_LATE) do-gds
	$(call record,FINISH)

# ECO
# Hold repair on the routed layout, timed with the sign-off extraction of that layout, then
# incremental routing and fill. The result is a flow variant of its own, finished by the
# flow's own report and GDS steps. The port delays that the flow wrote with a reference pin are
# left out of the starting SDC: eco.tcl sets them again from the constraints, and with the old
# ones loaded, OpenROAD aborted there (ORD-2018) on a reference pin inside a lane.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/cnb/eco
ECO_SPEF    := build/signoff/route/parasitics
eco: $(ECO_RESULTS)/6_final.gds

SIGNOFF_FILES = $(CONFIG) signoff/cnb.limits.toml design.json
PARASITICS_KEY := $(call stage_key,$(FINISH_KEY),$(SIGNOFF_FILES))

$(ECO_SPEF)/SS.spef: $(call redo,PARASITICS) | $(FLOW_RESULTS)/6_final.gds
	$(SIGNOFF) run $(CONFIG) -D layout=base --only parasitics --out build/signoff/route
	$(call record,PARASITICS)

ECO_KEY := $(call stage_key,$(PARASITICS_KEY),$(FLOW_DIR)/eco.tcl)

$(ECO_RESULTS)/6_final.gds: $(call redo,ECO) | $(ECO_SPEF)/SS.spef
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	grep -v -- '-reference_pin' $(FLOW_RESULTS)/6_final.sdc > $(ECO_RESULTS)/6_0_start.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	$(ORFS_LATE) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco CNB_ECO_HOLD_MARGIN=10 \
	  CNB_ECO_SPEF_SLOW=$(abspath $(ECO_SPEF)/SS.spef) CNB_ECO_SPEF_FAST=$(abspath $(ECO_SPEF)/FF.spef)
	$(ORFS_LATE) FLOW_VARIANT=eco do-6_report do-gds
	$(call record,ECO)

# REPORTS
# Area, utilization by the floorplan's definition, Vt mix and the worst setup paths at the
# slow corner after placement.
flow-report: $(FLOW_REPORTS)/cnb_place.rpt

REPORT_KEY := $(call stage_key,$(PLACE_KEY),$(FLOW_DIR)/report.tcl)

$(FLOW_REPORTS)/cnb_place.rpt: $(call redo,REPORT) | $(PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/report.tcl) RUN_LOG_NAME_STEM=cnb_place_report \
	  CNB_REPORT_ODB=$(PLACED_ODB)
	cp $(FLOW_LOGS)/cnb_place_report.log $@
	$(call record,REPORT)

placed-image: $(FLOW_WORK)/cnb_placed.png

PLACED_IMAGE_KEY := $(call stage_key,$(PLACE_KEY),$(FLOW_DIR)/image.py)

$(FLOW_WORK)/cnb_placed.png: $(call redo,PLACED_IMAGE) | $(PLACED_ODB)
	$(ORFS) 3_place.odb.def
	klayout -zz -rd def_file=$(FLOW_RESULTS)/3_place.odb.def -rd image=$@ \
	  -rd lef_files="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)" \
	  -r $(FLOW_DIR)/image.py
	$(call record,PLACED_IMAGE)

routed-image: $(FLOW_WORK)/cnb_routed.png

ROUTED_IMAGE_KEY := $(call stage_key,$(ECO_KEY),$(FLOW_DIR)/image.py)

$(FLOW_WORK)/cnb_routed.png: $(call redo,ROUTED_IMAGE) | $(ECO_RESULTS)/6_final.gds
	klayout -zz -rd def_file=$(ECO_RESULTS)/6_final.def -rd image=$@ -rd routed=1 \
	  -rd lef_files="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)" \
	  -r $(FLOW_DIR)/image.py
	$(call record,ROUTED_IMAGE)

# Macro row, lanes by colour, keep-out and pin edges, from any stage's database. The picture is
# drawn again on every call, because FLOORPLAN_ODB may name a database older than the last one
# drawn.
FLOORPLAN_ODB ?= $(ECO_RESULTS)/6_final.odb

floorplan-image: $(FLOW_WORK)/cnb_floorplan.png

# The ECO writes its database along with its GDS.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;

$(FLOW_WORK)/cnb_floorplan.png: $(FLOORPLAN_ODB) $(FLOW_DIR)/floorplan_image.py $(FLOW_DIR)/floorplan_image_draw.py FORCE
	mkdir -p $(@D)
	openroad -python -exit $(FLOW_DIR)/floorplan_image.py --odb $(FLOORPLAN_ODB) \
	  --json $(FLOW_WORK)/cnb_floorplan.json
	klayout -zz -rd geometry=$(FLOW_WORK)/cnb_floorplan.json -rd image=$@ \
	  -r $(FLOW_DIR)/floorplan_image_draw.py
