SHERMAN_DUC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHERMAN_DUC_FLOW := $(SHERMAN_DUC_ROOT)/flow/sherman_duc
SHERMAN_DUC_BUILD ?= $(SHERMAN_DUC_ROOT)/build/flow/sherman_duc
SHERMAN_DUC_THREADS ?= $(if $(THREADS),$(THREADS),4)
SHERMAN_DUC_ROUTE_THREADS ?= 8
SHERMAN_DUC_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)

# tile views: the routed tile's own once its flow has written all four, else views written here from the tile's
# latest database, routed or placed; the placed database is named as the tile flow names it, so that a clean
# checkout builds the tile first, while a tile that exists is only read
SHERMAN_DUC_TILE_BUILD ?= $(if $(TILE_BUILD),$(abspath $(TILE_BUILD)),$(SHERMAN_DUC_ROOT)/build/flow/duc_tile)
SHERMAN_DUC_TILE_DB ?= $(or $(wildcard $(SHERMAN_DUC_TILE_BUILD)/6_final.odb),$(SHERMAN_DUC_TILE_BUILD)/5_place.odb)
SHERMAN_DUC_TILE_GDS ?= $(SHERMAN_DUC_TILE_BUILD)/6_final.gds
SHERMAN_DUC_ROUTED_VIEWS := $(addprefix $(SHERMAN_DUC_TILE_BUILD)/views/duc_tile,.lef _slow.lib _typical.lib _fast.lib)
SHERMAN_DUC_VIEWS := $(SHERMAN_DUC_BUILD)/views
ifeq ($(words $(wildcard $(SHERMAN_DUC_ROUTED_VIEWS))),4)
SHERMAN_DUC_VIEWS_FROM := the tile flow
SHERMAN_DUC_TILE_VIEWS := $(SHERMAN_DUC_TILE_BUILD)/views
else
SHERMAN_DUC_VIEWS_FROM := $(notdir $(SHERMAN_DUC_TILE_DB)) of the tile
SHERMAN_DUC_TILE_VIEWS := $(SHERMAN_DUC_VIEWS)
endif
# These are exported to the stages, so they are set here and never taken from the environment: a make that runs
# this one (make signoff) has chosen them before the tile was routed, and would pass on the views of the placed tile.
# A command-line setting still overrides them.
SHERMAN_DUC_TILE_LEF := $(SHERMAN_DUC_TILE_VIEWS)/duc_tile.lef
SHERMAN_DUC_TILE_LIB_SLOW := $(SHERMAN_DUC_TILE_VIEWS)/duc_tile_slow.lib
SHERMAN_DUC_TILE_LIB_TYPICAL := $(SHERMAN_DUC_TILE_VIEWS)/duc_tile_typical.lib
SHERMAN_DUC_TILE_LIB_FAST := $(SHERMAN_DUC_TILE_VIEWS)/duc_tile_fast.lib

SHERMAN_DUC_VERILOG ?= $(addprefix $(SHERMAN_DUC_ROOT)/rtl/,sherman_duc.sv duc_ahb_slave.sv duc_register_bank.sv \
  duc_config_fifo.sv duc_chain_master.sv duc_reset_control.sv duc_sync_cell.sv duc_clock_gate.sv)

# kit libraries for the threshold flavours in the synthesis configuration; the tile's views read all three
SHERMAN_DUC_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(SHERMAN_DUC_FLOW)/config.mk)
SHERMAN_DUC_TOP_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(SHERMAN_DUC_FLOW)/config.mk)
SHERMAN_DUC_BOTTOM_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(SHERMAN_DUC_FLOW)/config.mk)
SHERMAN_DUC_KIT := $(SHERMAN_DUC_FLOW_HOME)/platforms/asap7
sherman_duc_libs = $(foreach vt,$(2),$(addprefix $(SHERMAN_DUC_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
SHERMAN_DUC_SLOW_LIBS := $(call sherman_duc_libs,SS,$(SHERMAN_DUC_VT))
SHERMAN_DUC_FAST_LIBS := $(call sherman_duc_libs,FF,$(SHERMAN_DUC_VT))
SHERMAN_DUC_VIEW_SLOW_LIBS := $(call sherman_duc_libs,SS,RVT LVT SLVT)
SHERMAN_DUC_VIEW_FAST_LIBS := $(call sherman_duc_libs,FF,RVT LVT SLVT)
SHERMAN_DUC_VIEW_TYPICAL_LIBS := $(call sherman_duc_libs,TT,RVT LVT SLVT)
# the platform sets its list unconditionally, so the full list goes on the command line
SHERMAN_DUC_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SHERMAN_DUC_ORFS := $(SHERMAN_DUC_BUILD)/orfs
SHERMAN_DUC_ORFS_RESULTS := $(SHERMAN_DUC_ORFS)/results/asap7/sherman_duc/base
SHERMAN_DUC_STAMPS := $(SHERMAN_DUC_BUILD)/stamps
SHERMAN_DUC_LOGS := $(SHERMAN_DUC_BUILD)/logs

export SHERMAN_DUC_BUILD SHERMAN_DUC_FLOW SHERMAN_DUC_THREADS SHERMAN_DUC_TILE_LEF SHERMAN_DUC_TILE_LIB_SLOW
export SHERMAN_DUC_TILE_LIB_FAST SHERMAN_DUC_TILE_LIB_TYPICAL SHERMAN_DUC_SLOW_LIBS SHERMAN_DUC_FAST_LIBS SHERMAN_DUC_KIT
export SHERMAN_DUC_VT SHERMAN_DUC_DONT_USE SHERMAN_DUC_TOP_LAYER SHERMAN_DUC_BOTTOM_LAYER SHERMAN_DUC_VIEW_SLOW_LIBS SHERMAN_DUC_VIEW_FAST_LIBS SHERMAN_DUC_VIEW_TYPICAL_LIBS

SHERMAN_DUC_OPENROAD = openroad -no_init -exit -threads $(SHERMAN_DUC_THREADS)

# a stamp changes only when the hash of its inputs and settings changes, so that a stage reruns on new content
# and not on a new time; $(1) files, $(2) settings
define sherman_duc_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: sherman_duc-views sherman_duc-synth sherman_duc-floorplan sherman_duc-pins sherman_duc-pdn
.PHONY: sherman_duc-place sherman_duc-cts sherman_duc-grt sherman_duc-route sherman_duc-final sherman_duc-gds
.PHONY: sherman_duc-check sherman_duc-clean sherman_duc-always
sherman_duc-always:

sherman_duc-views: $(SHERMAN_DUC_TILE_LEF) $(SHERMAN_DUC_TILE_LIB_SLOW) $(SHERMAN_DUC_TILE_LIB_FAST) \
  $(SHERMAN_DUC_TILE_LIB_TYPICAL)
	@echo "tile views from $(SHERMAN_DUC_VIEWS_FROM): $(SHERMAN_DUC_TILE_VIEWS)"
# fails unless every tile view that the top's stages read is the routed tile's own, from its flow
.PHONY: sherman_duc-routed-views
sherman_duc-routed-views:
	@for view in $(SHERMAN_DUC_TILE_LEF) $(SHERMAN_DUC_TILE_LIB_SLOW) $(SHERMAN_DUC_TILE_LIB_TYPICAL) \
	  $(SHERMAN_DUC_TILE_LIB_FAST); do \
	  case " $(SHERMAN_DUC_ROUTED_VIEWS) " in *" $$view "*) test -f $$view || { echo "FAIL $$view is missing"; exit 1; } ;; \
	  *) echo "FAIL the top reads $$view, not the routed tile's view in $(SHERMAN_DUC_TILE_BUILD)/views"; exit 1 ;; esac; \
	done; echo "PASS the top reads the routed tile's views in $(SHERMAN_DUC_TILE_BUILD)/views"
sherman_duc-synth: $(SHERMAN_DUC_BUILD)/1_synth.odb
sherman_duc-floorplan: $(SHERMAN_DUC_BUILD)/2_floorplan.odb
sherman_duc-pins: $(SHERMAN_DUC_BUILD)/3_pins.odb
sherman_duc-pdn: $(SHERMAN_DUC_BUILD)/4_pdn.odb
sherman_duc-place: $(SHERMAN_DUC_BUILD)/5_place.odb $(SHERMAN_DUC_BUILD)/reports/5_place.png
sherman_duc-cts: $(SHERMAN_DUC_BUILD)/6_1_cts.odb
sherman_duc-grt: $(SHERMAN_DUC_BUILD)/6_2_grt.odb
sherman_duc-route: $(SHERMAN_DUC_BUILD)/6_3_route.odb
sherman_duc-final: $(SHERMAN_DUC_BUILD)/6_final.odb $(SHERMAN_DUC_BUILD)/reports/6_final.png
sherman_duc-gds: $(SHERMAN_DUC_BUILD)/6_final.gds

# tile views from the placed tile
# each view is written in a session of its own: with both corners loaded, the fast view would get the slow
# clock-to-output
$(SHERMAN_DUC_STAMPS)/views: $(if $(wildcard $(SHERMAN_DUC_TILE_DB)),,$(SHERMAN_DUC_TILE_DB)) sherman_duc-always
	$(call sherman_duc_stamp,$(SHERMAN_DUC_TILE_DB) $(SHERMAN_DUC_FLOW)/tile_views.tcl \
	  $(SHERMAN_DUC_FLOW)/tile_views.sdc,$(SHERMAN_DUC_VT))

$(SHERMAN_DUC_VIEWS)/duc_tile.lef: $(SHERMAN_DUC_STAMPS)/views
	@mkdir -p $(@D) $(SHERMAN_DUC_LOGS)
	TILE_DB=$(SHERMAN_DUC_TILE_DB) VIEW=lef OUTPUT=$@ \
	  $(SHERMAN_DUC_OPENROAD) $(SHERMAN_DUC_FLOW)/tile_views.tcl > $(SHERMAN_DUC_LOGS)/views_lef.log 2>&1 \
	  || { tail -20 $(SHERMAN_DUC_LOGS)/views_lef.log; exit 1; }

$(SHERMAN_DUC_VIEWS)/duc_tile_%.lib: $(SHERMAN_DUC_STAMPS)/views
	@mkdir -p $(@D) $(SHERMAN_DUC_LOGS)
	TILE_DB=$(SHERMAN_DUC_TILE_DB) VIEW=$* OUTPUT=$@ \
	  $(SHERMAN_DUC_OPENROAD) $(SHERMAN_DUC_FLOW)/tile_views.tcl > $(SHERMAN_DUC_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(SHERMAN_DUC_LOGS)/views_$*.log; exit 1; }

# synthesis
$(SHERMAN_DUC_STAMPS)/1_synth: $(SHERMAN_DUC_VERILOG) $(SHERMAN_DUC_TILE_LEF) $(SHERMAN_DUC_TILE_LIB_SLOW) sherman_duc-always
	$(call sherman_duc_stamp,$(SHERMAN_DUC_VERILOG) $(SHERMAN_DUC_FLOW)/config.mk $(SHERMAN_DUC_FLOW)/func.sdc \
	  $(SHERMAN_DUC_TILE_LEF) $(SHERMAN_DUC_TILE_LIB_SLOW),$(SHERMAN_DUC_DONT_USE) $(SHERMAN_DUC_FLOW_HOME))

$(SHERMAN_DUC_BUILD)/1_synth.odb: $(SHERMAN_DUC_STAMPS)/1_synth
	@mkdir -p $(SHERMAN_DUC_LOGS)
	rm -rf $(SHERMAN_DUC_ORFS)
	start=$$(date +%s); \
	cd $(SHERMAN_DUC_ROOT) && env -i PATH="$(PATH)" HOME="$(HOME)" make -f $(SHERMAN_DUC_FLOW_HOME)/Makefile \
	  FLOW_HOME=$(SHERMAN_DUC_FLOW_HOME) DESIGN_CONFIG=$(SHERMAN_DUC_FLOW)/config.mk WORK_HOME=$(SHERMAN_DUC_ORFS) NUM_CORES=$(SHERMAN_DUC_THREADS) \
	  SHERMAN_DUC_ROOT=$(SHERMAN_DUC_ROOT) SHERMAN_DUC_VERILOG="$(SHERMAN_DUC_VERILOG)" \
	  SHERMAN_DUC_TILE_LEF=$(SHERMAN_DUC_TILE_LEF) SHERMAN_DUC_TILE_LIB_SLOW=$(SHERMAN_DUC_TILE_LIB_SLOW) \
	  DONT_USE_CELLS="$(SHERMAN_DUC_DONT_USE)" synth > $(SHERMAN_DUC_LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(SHERMAN_DUC_LOGS)/1_synth.log; exit 1; }; \
	mkdir -p $(SHERMAN_DUC_BUILD)/reports; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(SHERMAN_DUC_BUILD)/reports/runtime.txt
	cp $(SHERMAN_DUC_ORFS_RESULTS)/1_synth.odb $(SHERMAN_DUC_ORFS_RESULTS)/1_2_yosys.v $(SHERMAN_DUC_BUILD)/
	cp $(SHERMAN_DUC_ORFS)/reports/asap7/sherman_duc/base/synth_stat.txt $(SHERMAN_DUC_BUILD)/reports/1_synth_stat.txt

# physical stages: each reads the database before it
sherman_duc_stage_inputs = $(SHERMAN_DUC_FLOW)/$(1).tcl $(SHERMAN_DUC_FLOW)/stage.tcl $(SHERMAN_DUC_TILE_LEF)
sherman_duc_timed_inputs = $(call sherman_duc_stage_inputs,$(1)) $(SHERMAN_DUC_FLOW)/func.sdc \
  $(SHERMAN_DUC_TILE_LIB_SLOW) $(SHERMAN_DUC_TILE_LIB_FAST)
sherman_duc_settings = $(SHERMAN_DUC_THREADS) $(SHERMAN_DUC_VT)

# $(1) script, $(2) stage, $(3) threads
define sherman_duc_run
	@mkdir -p $(SHERMAN_DUC_LOGS) $(SHERMAN_DUC_BUILD)/reports
	start=$$(date +%s); \
	SHERMAN_DUC_THREADS=$(or $(3),$(SHERMAN_DUC_THREADS)) openroad -no_init -exit -threads $(or $(3),$(SHERMAN_DUC_THREADS)) \
	  $(SHERMAN_DUC_FLOW)/$(1).tcl > $(SHERMAN_DUC_LOGS)/$(2).log 2>&1 \
	  || { tail -30 $(SHERMAN_DUC_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(SHERMAN_DUC_BUILD)/reports/runtime.txt
	@grep -h '^sherman_duc:' $(SHERMAN_DUC_LOGS)/$(2).log || true
endef

$(SHERMAN_DUC_STAMPS)/2_floorplan: $(SHERMAN_DUC_BUILD)/1_synth.odb sherman_duc-always
	$(call sherman_duc_stamp,$< $(call sherman_duc_stage_inputs,floorplan),$(sherman_duc_settings))
$(SHERMAN_DUC_BUILD)/2_floorplan.odb: $(SHERMAN_DUC_STAMPS)/2_floorplan
	$(call sherman_duc_run,floorplan,2_floorplan)

$(SHERMAN_DUC_STAMPS)/3_pins: $(SHERMAN_DUC_BUILD)/2_floorplan.odb sherman_duc-always
	$(call sherman_duc_stamp,$< $(call sherman_duc_stage_inputs,pins),$(sherman_duc_settings))
$(SHERMAN_DUC_BUILD)/3_pins.odb: $(SHERMAN_DUC_STAMPS)/3_pins
	$(call sherman_duc_run,pins,3_pins)

$(SHERMAN_DUC_STAMPS)/4_pdn: $(SHERMAN_DUC_BUILD)/3_pins.odb sherman_duc-always
	$(call sherman_duc_stamp,$< $(call sherman_duc_stage_inputs,pdn),$(sherman_duc_settings))
$(SHERMAN_DUC_BUILD)/4_pdn.odb $(SHERMAN_DUC_BUILD)/4_pdn_sources.toml: $(SHERMAN_DUC_STAMPS)/4_pdn
	$(call sherman_duc_run,pdn,4_pdn)

# each tile's feed points, where the grid's stacks land on its straps, for the tile's own drop analysis
$(SHERMAN_DUC_STAMPS)/4_pdn_tile_sources: $(SHERMAN_DUC_BUILD)/4_pdn.odb sherman_duc-always
	$(call sherman_duc_stamp,$< $(call sherman_duc_stage_inputs,tile_sources),$(sherman_duc_settings))
$(SHERMAN_DUC_BUILD)/4_pdn_tile_sources.toml: $(SHERMAN_DUC_STAMPS)/4_pdn_tile_sources
	$(call sherman_duc_run,tile_sources,4_pdn_tile_sources)

$(SHERMAN_DUC_STAMPS)/5_place: $(SHERMAN_DUC_BUILD)/4_pdn.odb $(SHERMAN_DUC_TILE_LIB_SLOW) $(SHERMAN_DUC_TILE_LIB_FAST) sherman_duc-always
	$(call sherman_duc_stamp,$< $(call sherman_duc_timed_inputs,place),$(sherman_duc_settings))
$(SHERMAN_DUC_BUILD)/5_place.odb: $(SHERMAN_DUC_STAMPS)/5_place
	$(call sherman_duc_run,place,5_place)

# clock tree and repair
$(SHERMAN_DUC_STAMPS)/6_1_cts: $(SHERMAN_DUC_BUILD)/5_place.odb sherman_duc-always
	$(call sherman_duc_stamp,$< $(call sherman_duc_timed_inputs,cts),$(sherman_duc_settings))
$(SHERMAN_DUC_BUILD)/6_1_cts.odb: $(SHERMAN_DUC_STAMPS)/6_1_cts
	$(call sherman_duc_run,cts,6_1_cts)

# global route
$(SHERMAN_DUC_STAMPS)/6_2_grt: $(SHERMAN_DUC_BUILD)/6_1_cts.odb sherman_duc-always
	$(call sherman_duc_stamp,$< $(call sherman_duc_timed_inputs,grt),$(sherman_duc_settings))
$(SHERMAN_DUC_BUILD)/6_2_grt.odb: $(SHERMAN_DUC_STAMPS)/6_2_grt
	$(call sherman_duc_run,grt,6_2_grt)

# detailed route, with more threads
$(SHERMAN_DUC_STAMPS)/6_3_route: $(SHERMAN_DUC_BUILD)/6_2_grt.odb sherman_duc-always
	$(call sherman_duc_stamp,$< $(call sherman_duc_stage_inputs,route),$(SHERMAN_DUC_ROUTE_THREADS) $(SHERMAN_DUC_VT))
$(SHERMAN_DUC_BUILD)/6_3_route.odb: $(SHERMAN_DUC_STAMPS)/6_3_route
	$(call sherman_duc_run,route,6_3_route,$(SHERMAN_DUC_ROUTE_THREADS))

# fill, the final database and its DEF for the stream
$(SHERMAN_DUC_STAMPS)/6_4_final: $(SHERMAN_DUC_BUILD)/6_3_route.odb sherman_duc-always
	$(call sherman_duc_stamp,$< $(call sherman_duc_timed_inputs,final),$(sherman_duc_settings))
$(SHERMAN_DUC_BUILD)/6_final.odb $(SHERMAN_DUC_BUILD)/6_final.def: $(SHERMAN_DUC_STAMPS)/6_4_final
	$(call sherman_duc_run,final,6_4_final)

# layout stream: the kit's cells and the routed tile merged under the final DEF
$(SHERMAN_DUC_STAMPS)/6_5_gds: $(SHERMAN_DUC_BUILD)/6_final.def sherman_duc-always
	$(call sherman_duc_stamp,$< $(SHERMAN_DUC_FLOW)/gds.py $(SHERMAN_DUC_TILE_LEF) $(SHERMAN_DUC_TILE_GDS),$(SHERMAN_DUC_VT))
$(SHERMAN_DUC_BUILD)/6_final.gds: $(SHERMAN_DUC_STAMPS)/6_5_gds
	@mkdir -p $(SHERMAN_DUC_LOGS)
	start=$$(date +%s); \
	klayout -b -r $(SHERMAN_DUC_FLOW)/gds.py -rd design=$(SHERMAN_DUC_BUILD)/6_final.def -rd gds=$@ \
	  -rd kit=$(SHERMAN_DUC_KIT) -rd flavours="$(SHERMAN_DUC_VT)" -rd tile_lef=$(SHERMAN_DUC_TILE_LEF) \
	  -rd tile_gds=$(SHERMAN_DUC_TILE_GDS) > $(SHERMAN_DUC_LOGS)/6_5_gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(SHERMAN_DUC_LOGS)/6_5_gds.log; exit 1; }; \
	echo "6_5_gds $$(( $$(date +%s) - start )) s" >> $(SHERMAN_DUC_BUILD)/reports/runtime.txt

# pictures
sherman_duc_image = QT_QPA_PLATFORM=offscreen IMAGE_DB=$(1) IMAGE=$(2) timeout 600 openroad -no_init -no_splash -gui \
  -threads $(SHERMAN_DUC_THREADS) $(SHERMAN_DUC_FLOW)/image.tcl > $(SHERMAN_DUC_LOGS)/$(notdir $(basename $(2)))_image.log 2>&1 \
  || { tail -20 $(SHERMAN_DUC_LOGS)/$(notdir $(basename $(2)))_image.log; exit 1; }

$(SHERMAN_DUC_BUILD)/reports/5_place.png: $(SHERMAN_DUC_BUILD)/5_place.odb $(SHERMAN_DUC_FLOW)/image.tcl
	$(call sherman_duc_image,$<,$@)

$(SHERMAN_DUC_BUILD)/reports/6_final.png: $(SHERMAN_DUC_BUILD)/6_final.odb $(SHERMAN_DUC_FLOW)/image.tcl
	$(call sherman_duc_image,$<,$@)

# floorplan and scan targets, on the placed database of each level
SHERMAN_DUC_CHECK_TILE_DB ?= $(SHERMAN_DUC_TILE_BUILD)/5_place.odb
SHERMAN_DUC_CHECK_TOP_DB ?= $(SHERMAN_DUC_BUILD)/5_place.odb
sherman_duc-check:
	tile=0; LEVEL=duc_tile DB=$(SHERMAN_DUC_CHECK_TILE_DB) $(SHERMAN_DUC_OPENROAD) \
	  $(SHERMAN_DUC_ROOT)/flow/check/floorplan_check.tcl || tile=$$?; \
	top=0; LEVEL=sherman_duc DB=$(SHERMAN_DUC_CHECK_TOP_DB) $(SHERMAN_DUC_OPENROAD) \
	  $(SHERMAN_DUC_ROOT)/flow/check/floorplan_check.tcl || top=$$?; \
	test $$tile -eq 0 -a $$top -eq 0

sherman_duc-clean:
	rm -rf $(SHERMAN_DUC_BUILD)/orfs $(SHERMAN_DUC_STAMPS) $(SHERMAN_DUC_LOGS) $(SHERMAN_DUC_BUILD)/reports \
	  $(SHERMAN_DUC_BUILD)/*.odb $(SHERMAN_DUC_BUILD)/*.def $(SHERMAN_DUC_BUILD)/*.gds $(SHERMAN_DUC_BUILD)/*.spef \
	  $(SHERMAN_DUC_BUILD)/1_2_yosys.v $(SHERMAN_DUC_BUILD)/4_pdn_sources.toml \
	  $(SHERMAN_DUC_BUILD)/4_pdn_tile_sources.toml
