MEASURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEASURE_BUILD := $(MEASURE_ROOT)/build/measure
MEASURE_CHECK := $(MEASURE_ROOT)/flow/check
MEASURE_OPENROAD := openroad -no_init -no_splash -exit -threads 2
MEASURE_STA := sta -no_init -no_splash -exit -threads 1

# the routed database of a level once there is one, else the placed one
measure_db = $(firstword $(wildcard $(MEASURE_ROOT)/build/flow/$(1)/6_final.odb) $(MEASURE_ROOT)/build/flow/$(1)/5_place.odb)
MEASURE_TILE_DB ?= $(call measure_db,duc_tile)
MEASURE_TOP_DB ?= $(call measure_db,sherman_duc)

# whole sign-off runs of both levels for the flat checks; by default the newest of each level under build/signoff
MEASURE_TILE_RUN ?=
MEASURE_TOP_RUN ?=
measure_runs = $(if $(MEASURE_TILE_RUN),TILE_RUN=$(MEASURE_TILE_RUN)) $(if $(MEASURE_TOP_RUN),TOP_RUN=$(MEASURE_TOP_RUN))

.PHONY: measure measure-crossings measure-crossings-moved measure-vt-share measure-clock-tree measure-flat-timing
.PHONY: measure-netlists measure-clock-tree-netlists measure-flat-timing-netlists

measure: measure-crossings measure-vt-share measure-clock-tree measure-flat-timing

measure-crossings:
	@mkdir -p $(MEASURE_BUILD)
	set -o pipefail; DB=$(MEASURE_TOP_DB) EXCEPTIONS=$(MEASURE_BUILD)/crossings_exceptions.txt \
	  $(MEASURE_OPENROAD) $(MEASURE_CHECK)/crossings.tcl 2>&1 | tee $(MEASURE_BUILD)/crossings.log

# expected to fail: a copy of the top with one south tile moved three M5 tracks east
measure-crossings-moved:
	@mkdir -p $(MEASURE_BUILD)/moved
	DB=$(MEASURE_TOP_DB) OUTPUT=$(MEASURE_BUILD)/moved/top.odb $(MEASURE_OPENROAD) $(MEASURE_CHECK)/move_tile.tcl
	set -o pipefail; DB=$(MEASURE_BUILD)/moved/top.odb EXCEPTIONS=$(MEASURE_BUILD)/moved/crossings_exceptions.txt \
	  $(MEASURE_OPENROAD) $(MEASURE_CHECK)/crossings.tcl 2>&1 | tee $(MEASURE_BUILD)/moved/crossings.log

measure-vt-share:
	@mkdir -p $(MEASURE_BUILD)
	set -o pipefail; TILE_DB=$(MEASURE_TILE_DB) TOP_DB=$(MEASURE_TOP_DB) \
	  $(MEASURE_OPENROAD) $(MEASURE_CHECK)/vt_share.tcl 2>&1 | tee $(MEASURE_BUILD)/vt_share.log

measure-clock-tree:
	@mkdir -p $(MEASURE_BUILD)
	set -o pipefail; $(measure_runs) OUT=$(MEASURE_BUILD)/clock_tree \
	  $(MEASURE_STA) $(MEASURE_CHECK)/clock_tree.tcl 2>&1 | tee $(MEASURE_BUILD)/clock_tree.log

measure-flat-timing:
	@mkdir -p $(MEASURE_BUILD)
	set -o pipefail; $(measure_runs) OUT=$(MEASURE_BUILD)/flat_timing \
	  $(MEASURE_STA) $(MEASURE_CHECK)/flat_timing.tcl 2>&1 | tee $(MEASURE_BUILD)/flat_timing.log

# netlists written from the databases above, without physical cells, for runs ahead of sign-off
# Without parasitics neither flat check can pass: the clock tree misses its wires, and flat timing is then a
# test of its own mechanics.
MEASURE_NETLISTS := $(MEASURE_BUILD)/netlists
measure-netlists:
	@mkdir -p $(MEASURE_NETLISTS)
	rm -f $(MEASURE_NETLISTS)/duc_tile.v $(MEASURE_NETLISTS)/sherman_duc.v
	echo 'read_db $(MEASURE_TILE_DB); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(MEASURE_NETLISTS)/duc_tile.v' \
	  | $(MEASURE_OPENROAD) > $(MEASURE_NETLISTS)/duc_tile.log 2>&1
	echo 'read_db $(MEASURE_TOP_DB); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(MEASURE_NETLISTS)/sherman_duc.v' \
	  | $(MEASURE_OPENROAD) > $(MEASURE_NETLISTS)/sherman_duc.log 2>&1
	test -s $(MEASURE_NETLISTS)/duc_tile.v -a -s $(MEASURE_NETLISTS)/sherman_duc.v
	@echo "netlists of $(MEASURE_TILE_DB) and $(MEASURE_TOP_DB)"

measure-clock-tree-netlists: measure-netlists
	set -o pipefail; TILE_VERILOG=$(MEASURE_NETLISTS)/duc_tile.v TOP_VERILOG=$(MEASURE_NETLISTS)/sherman_duc.v SPEF=none \
	  OUT=$(MEASURE_NETLISTS)/clock_tree $(MEASURE_STA) $(MEASURE_CHECK)/clock_tree.tcl 2>&1 \
	  | tee $(MEASURE_NETLISTS)/clock_tree.log

measure-flat-timing-netlists: measure-netlists
	set -o pipefail; TILE_VERILOG=$(MEASURE_NETLISTS)/duc_tile.v TOP_VERILOG=$(MEASURE_NETLISTS)/sherman_duc.v SPEF=none \
	  OUT=$(MEASURE_NETLISTS)/flat_timing $(MEASURE_STA) $(MEASURE_CHECK)/flat_timing.tcl 2>&1 \
	  | tee $(MEASURE_NETLISTS)/flat_timing.log
