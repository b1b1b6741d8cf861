# netlist checks: four-state reset check and scan shift

CHECKS_BUILD := build/checks
SCAN_TILE_DB ?=
SCAN_TOP_DB ?=
scan_databases = $(if $(SCAN_TILE_DB),--tile-db $(SCAN_TILE_DB)) $(if $(SCAN_TOP_DB),--top-db $(SCAN_TOP_DB))

.PHONY: xcheck xcheck-short-reset scan-check scan-check-broken

xcheck:
	tests/xcheck/run.sh --build $(CHECKS_BUILD)/xcheck

# expected to fail: five cycles of reset leave the datapath unflushed
xcheck-short-reset:
	tests/xcheck/run.sh --level tile --reset-cycles 5 --build $(CHECKS_BUILD)/xcheck_short_reset

scan-check:
	tests/scan/run.sh --build $(CHECKS_BUILD)/scan $(scan_databases)

# expected to fail: the middle flop of tile chain 1 has its SI left open
scan-check-broken:
	tests/scan/run.sh --level tile --break SI 1 --build $(CHECKS_BUILD)/scan_broken $(scan_databases)

# feed points in the sign-off configurations against the power grid's own output
SOURCES_TOP := $(SHERMAN_DUC_BUILD)/4_pdn_sources.toml
SOURCES_TILE := $(SHERMAN_DUC_BUILD)/4_pdn_tile_sources.toml

.PHONY: check-sources check-sources-edited
check-sources: $(SOURCES_TOP) $(SOURCES_TILE)
	status=0; \
	python3 flow/check/sources.py $(SOURCES_TOP) signoff/sherman_duc.toml || status=1; \
	python3 flow/check/sources.py $(SOURCES_TILE) signoff/duc_tile.toml || status=1; \
	exit $$status

# expected to fail: the copy's first feed point moved by 0.1 nm
check-sources-edited: $(SOURCES_TOP)
	mkdir -p $(CHECKS_BUILD)
	sed -E '0,/"M9", ([0-9.]+), ([0-9.]+)\]/s//"M9", \1, \21]/' signoff/sherman_duc.toml > $(CHECKS_BUILD)/sources_edited.toml
	python3 flow/check/sources.py $(SOURCES_TOP) $(CHECKS_BUILD)/sources_edited.toml
