SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -eo pipefail -c

FLOW := build/flow
THREADS := 4
# The sign-off run builds no layout, so its cores only change its time
SIGNOFF_JOBS := 12
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS :=
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -q
RTL := $(sort $(wildcard rtl/*.sv))
SETUP := flow/config.tcl flow/setup.tcl

.PHONY: all synth floorplan power_grid scan place picture density congestion flow checks check-floorplan check-bitslice check-vt \
	signoff-early clean-flow FORCE

all: flow

# CONTENT STAMPS
# A stamp is rewritten only when the digest of its inputs changes, so a stage reruns when the content
# of its inputs changes and not when their dates do.
define digest
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one OpenROAD stage with its log, and shows the end of the log when it fails
define openroad_stage
	@echo "== $(1)"
	@$(OPENROAD) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || (tail -30 $(FLOW)/$(1).log; exit 1)
endef

# SYNTHESIS
synth: $(FLOW)/synth.v

$(FLOW)/synthesis.stamp: design.json $(RTL) flow/config.tcl flow/synthesis.tcl flow/mapping.tcl flow/adder_map.v FORCE
	$(digest)

# Elaboration and mapping run in two processes, so that the mapping starts from a sorted netlist read afresh
$(FLOW)/synth.v: $(FLOW)/synthesis.stamp
	@echo "== synthesis"
	@$(YOSYS) -l $(FLOW)/synthesis.log -c flow/synthesis.tcl || (tail -30 $(FLOW)/synthesis.log; exit 1)
	@$(YOSYS) -l $(FLOW)/mapping.log -c flow/mapping.tcl || (tail -30 $(FLOW)/mapping.log; exit 1)

# FLOORPLAN
floorplan: $(FLOW)/floorplan.odb

$(FLOW)/floorplan.stamp: $(FLOW)/synth.v constraints/func.sdc $(SETUP) flow/floorplan.tcl flow/pin_positions.tsv FORCE
	$(digest)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(call openroad_stage,floorplan)

# POWER GRID
power_grid: $(FLOW)/power_grid.odb

$(FLOW)/power_grid.stamp: $(FLOW)/floorplan.odb $(SETUP) flow/power_grid.tcl FORCE
	$(digest)

$(FLOW)/power_grid.odb: $(FLOW)/power_grid.stamp
	$(call openroad_stage,power_grid)

# SCAN
scan: $(FLOW)/scan.odb

$(FLOW)/scan.stamp: $(FLOW)/power_grid.odb $(SETUP) flow/scan.tcl FORCE
	$(digest)

$(FLOW)/scan.odb: $(FLOW)/scan.stamp
	$(call openroad_stage,scan)

# PLACEMENT
place: $(FLOW)/placed.odb

$(FLOW)/placement.stamp: $(FLOW)/scan.odb constraints/func.sdc $(SETUP) flow/placement.tcl flow/bitslice.tcl FORCE
	$(digest)

$(FLOW)/placed.odb: $(FLOW)/placement.stamp
	$(call openroad_stage,placement)

# LAYOUT PICTURE
picture: $(FLOW)/placed.png

$(FLOW)/placed.png: $(FLOW)/placed.odb flow/picture.tcl flow/picture.py
	$(call openroad_stage,picture)

# Local density in 5 um bins and in the plan's regions, from the box list that the picture stage writes
density: $(FLOW)/placed_density.png

$(FLOW)/placed_density.png: $(FLOW)/placed.png flow/density.py
	klayout -b -r flow/density.py -rd boxes=$(FLOW)/placed_boxes.txt -rd image=$@ -rd width=900 \
		> $(FLOW)/density.log 2>&1 || (tail -30 $(FLOW)/density.log; exit 1)
	@cat $(FLOW)/density.log

# CONGESTION
congestion: $(FLOW)/congestion.log

$(FLOW)/congestion.log: $(FLOW)/placed.odb flow/congestion.tcl
	$(call openroad_stage,congestion)

flow: place picture density congestion

# CHECKS
checks: check-vt check-floorplan check-bitslice

check-vt: $(FLOW)/placed.odb
	python3 scripts/check_vt.py $(FLOW)/placed.odb

check-floorplan: $(FLOW)/placed.odb
	python3 scripts/check_floorplan.py $(FLOW)/placed.odb

check-bitslice: $(FLOW)/placed.odb
	python3 scripts/check_bitslice.py $(FLOW)/placed.odb $(FLOW)/bitslice_sites.tsv

signoff-early: $(FLOW)/placed.odb
	signoff run signoff/tfe.toml -j $(THREADS) --early $(FLOW)/placed.odb --out build/signoff-early

clean-flow:
	rm -rf $(FLOW)

# BACK END
include flow/backend.mk
include flow/views.mk

# SIGN-OFF
# Every stage to the ECO's final views, then the whole sign-off run and the project's own checks. A miss of an own
# check is reported and the others still run; the target fails if any of them failed. The clock tree is timed on
# sign-off's parasitics: OpenROAD's own extraction of run 007 read the insertion delay 108 ps lower.
.PHONY: signoff
signoff: eco
	@status=0; \
	signoff run signoff/tfe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tfe || status=1; \
	python3 scripts/check_floorplan.py $(BACKEND)/eco_final.odb || status=1; \
	python3 scripts/check_bitslice.py $(BACKEND)/eco_final.odb $(FLOW)/bitslice_sites.tsv || status=1; \
	python3 scripts/check_vt.py $(BACKEND)/eco_final.odb || status=1; \
	python3 scripts/check_clock_tree.py $(BACKEND)/eco_final.odb --spef-slow build/signoff/tfe/parasitics/SS.spef \
		--spef-fast build/signoff/tfe/parasitics/FF.spef | tee $(BACKEND)/clock_tree_signoff.txt || status=1; \
	python3 scripts/compare_clock_tree.py $(BACKEND)/clock_tree_estimate.txt $(BACKEND)/clock_tree_signoff.txt \
		|| status=1; \
	python3 scripts/check_clock_guides.py $(BACKEND)/global_route.odb || status=1; \
	python3 scripts/check_clock_layers.py $(BACKEND)/eco_final.def || status=1; \
	python3 scripts/report_crossing.py --signoff build/signoff/tfe --design $(BACKEND)/eco_final.odb \
		--workdir $(BACKEND)/report_crossing || status=1; \
	python3 tests/scan/run_scan_shift.py $(BACKEND)/eco_final.v --chains $(BACKEND)/scan_chains.tsv || status=1; \
	python3 scripts/check_reset_x.py || status=1; \
	$(MAKE) check-views || status=1; \
	python3 scripts/compare_eco_timing.py --eco $(BACKEND)/eco_paths.tsv --signoff build/signoff/tfe \
		| tee $(BACKEND)/eco_timing.txt || status=1; \
	python3 scripts/stage_digests.py --out $(BACKEND)/stage_digests.txt || status=1; \
	exit $$status

# STAGE DIGESTS
# Names the first stage whose output differs from another build's table, such as a release run's
.PHONY: compare-digests
compare-digests:
	@test -n "$(OTHER)" || (echo "compare-digests: name the other build's table, OTHER=path"; exit 1)
	python3 scripts/stage_digests.py --compare $(OTHER)

# TESTS
.PHONY: ci test model

ci:
	bash tests/ci.sh

test:
	python3 -m pytest tests/model -q
	python3 tests/unit/run_units.py
	python3 tests/unit/run_memory_units.py
	python3 tests/unit/run_periphery_units.py
	python3 tests/unit/run_core_units.py
	python3 scripts/check_reset_x.py

# The generator rewrites rtl/kernel_rom.sv, rtl/kernel_table_pkg.sv and model/rom.json for tfe_pkg::LANES
model:
	python3 -m model.generate_rom --lanes 3 4 5 --emit

# Proofs of the crossing on the RTL and its patched copies, about 6 minutes on four threads, outside CI
.PHONY: prove-crossing
prove-crossing:
	python3 tests/formal/prove_crossing.py --out build/formal
