SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 4
export QT_QPA_PLATFORM ?= offscreen

# threshold flavours, the first for flops, clock buffers, ties and taps
# SLVT is left out: the tile meets 1 GHz without it, and its leakage counts
# against the transmitter's budget.
export ASAP7_USE_VT ?= LVT RVT

BUILD := build/flow
COMMON_TCL := $(wildcard flow/common/*.tcl)

# rewrite the stamp $@ only when the hash of the files $(1) and the words $(2)
# changes, so that stages follow content and not dates
stamp = mkdir -p $(@D); \
	hash=$$( (sha256sum $(1); echo '$(2)') | sha256sum); \
	[ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] || echo "$$hash" > $@

# run the command $(2) as stage $(1) of the build $(3), with its log and run time
run = mkdir -p $(3)/logs $(3)/reports; \
	start=$$(date +%s); \
	$(2) > $(3)/logs/$(1).log 2>&1 || { tail -n 40 $(3)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(3)/reports/runtime.txt

openroad = openroad -no_init -no_splash -exit -threads $(THREADS)

# duc_tile

TILE_FLOW := flow/duc_tile
export TILE_BUILD := $(BUILD)/duc_tile
TOP_ONLY := sherman_duc duc_ahb_slave duc_register_bank duc_config_fifo duc_chain_master duc_reset_control
TILE_RTL ?= rtl/duc_coeff_pkg.sv $(filter-out rtl/duc_coeff_pkg.sv $(TOP_ONLY:%=rtl/%.sv),$(sort $(wildcard rtl/duc_*.sv)))
export TILE_NETLIST := $(TILE_BUILD)/results/asap7/duc_tile/base/1_2_yosys.v

# outline: width a multiple of 0.432 um, height an even number of 0.27 um rows
# The first estimate was 64.368 x 102.06 um. The placed cell area of 4,048 um2
# asks for 110.16 um of height at 58% utilization, at the same width.
export TILE_WIDTH ?= 64.368
export TILE_HEIGHT ?= 110.16

# The platform sets DONT_USE_CELLS itself, so the list is repeated here on
# the command line with DFFHQx4 added, which has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TILE_FLOW)/config.mk) WORK_HOME=$(abspath $(TILE_BUILD)) \
	NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(TILE_RTL))" \
	ASAP7_USE_VT="$(ASAP7_USE_VT)" DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-place ci-tile clean-tile
.PHONY: tile-cts tile-groute tile-droute tile-eco tile-final tile-views tile-paths
tile-synth: $(TILE_NETLIST)
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pins: $(TILE_BUILD)/3_pins.odb
tile-pdn: $(TILE_BUILD)/4_pdn.odb
tile-place: $(TILE_BUILD)/5_place.odb
tile-cts: $(TILE_BUILD)/6_cts.odb
tile-groute: $(TILE_BUILD)/7_groute.odb
tile-droute: $(TILE_BUILD)/8_droute.odb
tile-eco: $(TILE_BUILD)/8_eco.odb
tile-final: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds
tile-views: $(addprefix $(TILE_BUILD)/views/,duc_tile.lef duc_tile_slow.lib duc_tile_typical.lib duc_tile_fast.lib \
  duc_tile_slow_early.lib duc_tile_typical_early.lib duc_tile_fast_early.lib)
tile-paths: $(TILE_BUILD)/reports/9_final_groups.rpt

ci-tile: tile-place
	cat $(TILE_BUILD)/reports/5_place.rpt $(TILE_BUILD)/reports/5_scan.rpt
	$(openroad) flow/check/tile.tcl 2>&1 | tee $(TILE_BUILD)/logs/check.log | grep -E '^(pass|FAIL|tile:)'

clean-tile:
	rm -rf $(TILE_BUILD)

$(TILE_BUILD)/1_synth.hash: FORCE
	@$(call stamp,$(TILE_RTL) $(TILE_FLOW)/config.mk,$(ASAP7_USE_VT) $(TILE_DONT_USE))

$(TILE_NETLIST): $(TILE_BUILD)/1_synth.hash
	$(TILE_ORFS) clean_synth > /dev/null
	$(call run,1_synth,$(TILE_ORFS) synth,$(TILE_BUILD))

$(TILE_BUILD)/2_floorplan.hash: $(TILE_NETLIST) FORCE
	@$(call stamp,$< $(TILE_FLOW)/floorplan.tcl $(COMMON_TCL),$(TILE_WIDTH) $(TILE_HEIGHT) $(ASAP7_USE_VT))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.hash
	$(call run,2_floorplan,$(openroad) $(TILE_FLOW)/floorplan.tcl,$(TILE_BUILD))

$(TILE_BUILD)/3_pins.hash: $(TILE_BUILD)/2_floorplan.odb FORCE
	@$(call stamp,$< $(TILE_FLOW)/pins.tcl $(COMMON_TCL),$(ASAP7_USE_VT))

$(TILE_BUILD)/3_pins.odb: $(TILE_BUILD)/3_pins.hash
	$(call run,3_pins,$(openroad) $(TILE_FLOW)/pins.tcl,$(TILE_BUILD))

$(TILE_BUILD)/4_pdn.hash: $(TILE_BUILD)/3_pins.odb FORCE
	@$(call stamp,$< $(TILE_FLOW)/pdn.tcl $(COMMON_TCL),$(ASAP7_USE_VT))

$(TILE_BUILD)/4_pdn.odb: $(TILE_BUILD)/4_pdn.hash
	$(call run,4_pdn,$(openroad) $(TILE_FLOW)/pdn.tcl,$(TILE_BUILD))

$(TILE_BUILD)/5_place.hash: $(TILE_BUILD)/4_pdn.odb FORCE
	@$(call stamp,$< $(TILE_FLOW)/place.tcl $(TILE_FLOW)/duc_tile.sdc $(COMMON_TCL),$(ASAP7_USE_VT))

$(TILE_BUILD)/5_place.odb: $(TILE_BUILD)/5_place.hash
	$(call run,5_place,$(openroad) $(TILE_FLOW)/place.tcl,$(TILE_BUILD))

# clock tree, routing and the final database; routing takes more threads
ROUTE_THREADS ?= 6
route_openroad = env THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
TILE_STAGE_TCL := $(TILE_FLOW)/stage.tcl $(TILE_FLOW)/duc_tile.sdc $(COMMON_TCL)

$(TILE_BUILD)/6_cts.hash: $(TILE_BUILD)/5_place.odb FORCE
	@$(call stamp,$< $(TILE_FLOW)/cts.tcl $(TILE_STAGE_TCL),$(ASAP7_USE_VT))

$(TILE_BUILD)/6_cts.odb: $(TILE_BUILD)/6_cts.hash
	$(call run,6_cts,$(openroad) $(TILE_FLOW)/cts.tcl,$(TILE_BUILD))

$(TILE_BUILD)/7_groute.hash: $(TILE_BUILD)/6_cts.odb FORCE
	@$(call stamp,$< $(TILE_FLOW)/groute.tcl $(TILE_STAGE_TCL),$(ASAP7_USE_VT))

$(TILE_BUILD)/7_groute.odb: $(TILE_BUILD)/7_groute.hash
	$(call run,7_groute,$(openroad) $(TILE_FLOW)/groute.tcl,$(TILE_BUILD))

$(TILE_BUILD)/8_droute.hash: $(TILE_BUILD)/7_groute.odb FORCE
	@$(call stamp,$< $(TILE_FLOW)/droute.tcl $(TILE_STAGE_TCL),$(ASAP7_USE_VT))

$(TILE_BUILD)/8_droute.odb $(TILE_BUILD)/8_droute.spef: $(TILE_BUILD)/8_droute.hash
	$(call run,8_droute,$(route_openroad) $(TILE_FLOW)/droute.tcl,$(TILE_BUILD))

$(TILE_BUILD)/8_eco.hash: $(TILE_BUILD)/8_droute.odb FORCE
	@$(call stamp,$< $(TILE_BUILD)/8_droute.spef $(TILE_FLOW)/eco.tcl $(TILE_STAGE_TCL),$(ASAP7_USE_VT))

$(TILE_BUILD)/8_eco.odb: $(TILE_BUILD)/8_eco.hash
	$(call run,8_eco,$(route_openroad) $(TILE_FLOW)/eco.tcl,$(TILE_BUILD))

$(TILE_BUILD)/9_final.hash: $(TILE_BUILD)/8_eco.odb FORCE
	@$(call stamp,$< $(TILE_FLOW)/final.tcl $(TILE_STAGE_TCL),$(ASAP7_USE_VT))

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.spef: $(TILE_BUILD)/9_final.hash
	$(call run,9_final,$(openroad) $(TILE_FLOW)/final.tcl,$(TILE_BUILD))

# worst path of each group in func, for the run records
$(TILE_BUILD)/reports/9_final_groups.rpt: $(TILE_BUILD)/6_final.odb $(TILE_FLOW)/paths.tcl
	$(call run,9_final_groups,$(openroad) $(TILE_FLOW)/paths.tcl,$(TILE_BUILD))

# layout stream: the kit's cells merged under the routed DEF
$(TILE_BUILD)/10_gds.hash: $(TILE_BUILD)/6_final.def FORCE
	@$(call stamp,$< $(TILE_FLOW)/gds.py,$(ASAP7_USE_VT))

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/10_gds.hash
	$(call run,10_gds,klayout -b -r $(TILE_FLOW)/gds.py -rd def_file=$(TILE_BUILD)/6_final.def -rd gds_file=$@,$(TILE_BUILD))

# views for the top, each corner in a session of its own
TILE_VIEWS := $(TILE_BUILD)/views
$(TILE_BUILD)/views.hash: $(TILE_BUILD)/6_final.odb FORCE
	@$(call stamp,$< $(TILE_BUILD)/6_final.spef $(TILE_FLOW)/views.tcl $(TILE_FLOW)/views.sdc \
	  flow/handoff/drive_slews.tcl flow/handoff/model_arcs.tcl,$(ASAP7_USE_VT))

$(TILE_VIEWS)/duc_tile.lef: $(TILE_BUILD)/views.hash
	$(call run,views_lef,env VIEW=lef $(openroad) $(TILE_FLOW)/views.tcl,$(TILE_BUILD))

# the late model and the early one, from one session
$(TILE_VIEWS)/duc_tile_%.lib $(TILE_VIEWS)/duc_tile_%_early.lib: $(TILE_BUILD)/views.hash
	$(call run,views_$*,env VIEW=$* $(openroad) $(TILE_FLOW)/views.tcl,$(TILE_BUILD))

-include flow/sherman_duc.mk
include flow/checks.mk
include flow/measure.mk
include flow/handoff.mk

# checks run on every landing

SIGNOFF_OUT := build/signoff

.PHONY: model-check function-tile function-top early-tile early-top ci
model-check:
	python3 model/check_model.py

function-tile:
	signoff run signoff/duc_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_duc_tile

function-top:
	signoff run signoff/sherman_duc.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_sherman_duc

early-tile: tile-place
	signoff run signoff/duc_tile.toml --early $(TILE_BUILD)/5_place.odb

early-top: sherman_duc-place sherman_duc-views
	signoff run signoff/sherman_duc.toml --early $(BUILD)/sherman_duc/5_place.odb -D tile_views=$(SHERMAN_DUC_TILE_VIEWS)

ci: model-check function-tile function-top ci-tile sherman_duc-place sherman_duc-check check-sources early-tile early-top

# every level to GDS, then sign-off and the project's own netlist and layout checks; hours, so outside CI
.PHONY: signoff
# The top is made by a second make, so that it reads the views of the tile just routed; the second make is
# seen to read them before it builds.
signoff:
	$(MAKE) tile-final tile-views tile-paths
	$(MAKE) sherman_duc-routed-views
	$(MAKE) sherman_duc-final sherman_duc-gds
	status=0; \
	$(MAKE) check-sources || status=1; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/duc_tile.toml || status=1; \
	signoff run signoff/sherman_duc.toml || status=1; \
	$(MAKE) -k check-tile-model check-block-model || status=1; \
	$(MAKE) xcheck scan-check || status=1; \
	$(MAKE) -k measure || status=1; \
	exit $$status
