# RELEASE 1.3 IN THE COPY
# make -f eco/release.mk runs in the copy that eco/eco.mk makes, build/release-1.3/src, where the patches have
# made rtl/, the bench and flow/ release 1.3's. The stage rules are the checkout's, the copy's build/ holds
# release 1.3's build, and the timing ECO starts from the routed patch.
RELEASE := 1.3
ROUTED := routed
include Makefile
.DEFAULT_GOAL := eco

RELEASE_MAKE := $(MAKE) -f eco/release.mk
ECO_SIGNOFF := build/signoff/tfe_chi2_cut

# RELEASE 1.2 START
# The copy lies two folders below the checkout's build folder, which holds release 1.2's build and the check of
# its stage digests that make start writes
START_BUILD ?= ../..
START_CHECK := $(START_BUILD)/release-1.3/start.txt
START_DB := $(START_BUILD)/backend/eco_final.odb
START_SIGNOFF := $(START_BUILD)/signoff/tfe

$(START_CHECK):
	@echo "release 1.2's build is not checked: make start in the checkout"
	@exit 1

$(FLOW)/synthesis.stamp: | $(START_CHECK)

# SYNTHESIS AGAINST RELEASE 1.2
.PHONY: compare-synthesis patch route-patch compare-slack patch-picture signoff-1.3
compare-synthesis: $(BACKEND)/synthesis_changes.txt

$(BACKEND)/synthesis_changes.txt: $(START_CHECK) $(FLOW)/synth.v eco/compare_synthesis.py
	@mkdir -p $(@D)
	python3 eco/compare_synthesis.py $(START_BUILD)/flow/synth.v $(FLOW)/synth.v > $@.new || (cat $@.new; exit 1)
	@mv $@.new $@
	@head -2 $@

# ACCESS POINTS
# Each class (master, orientation, M1 track offset) of the patch's masters that no cell of the start database
# holds gets points from pin access in a scratch session, added to a copy of the start database with a table
# that the incremental route reads
$(BACKEND)/access.stamp: $(START_CHECK) eco/masters.txt eco/access_points.tcl eco/access_classes.py $(SETUP) FORCE
	$(digest)

$(BACKEND)/access.odb: $(BACKEND)/access.stamp
	@echo "== access points"
	@ACCESS_DB=$(START_DB) ACCESS_MASTERS=eco/masters.txt ACCESS_OUT=$(BACKEND)/access_points.txt \
		$(OPENROAD) eco/access_points.tcl > $(BACKEND)/access.log 2>&1 || (tail -30 $(BACKEND)/access.log; exit 1)
	@openroad -python -no_init -no_splash -exit eco/access_classes.py $(START_DB) $(BACKEND)/access_points.txt \
		--out $@ --table $(BACKEND)/access_table.txt >> $(BACKEND)/access.log 2>&1 \
		|| (tail -30 $(BACKEND)/access.log; exit 1)
	@grep -E "^(Classes|Scratch)" $(BACKEND)/access.log

# PATCH
# The scripted edit on the start database with its access points, legalized with every start cell locked. The
# patch nets lose their wires and are listed for the route.
patch: $(BACKEND)/patched.odb

$(BACKEND)/patch.stamp: $(BACKEND)/access.odb $(BACKEND)/synthesis_changes.txt eco/chi2_cut.tcl eco/masters.txt \
		eco/eco_place.tcl $(SETUP) FORCE
	$(digest)

$(BACKEND)/patched.odb: $(BACKEND)/patch.stamp
	@echo "== patch"
	@START_DB=$(BACKEND)/access.odb START_CHAINS=$(START_BUILD)/backend/scan_chains.tsv \
		/usr/bin/time -o $(BACKEND)/patch.time -f "patch: %e s, peak %M kB" \
		$(OPENROAD) eco/chi2_cut.tcl > $(BACKEND)/patch.log 2>&1 || (tail -30 $(BACKEND)/patch.log; exit 1)
	@grep -E "^(Cells added|Chain|Clock leaf|Patch nets)" $(BACKEND)/patch.log | cut -c1-160
	@cat $(BACKEND)/patch.time

# PATCH ROUTE
# Every signal net is routed again from its guides on the patched placement, with the clock nets' wires held
# (eco/route_patch.tcl, eco/eco_route.tcl). The router runs alone on 14 threads, at which its result repeats.
# eco/check_held_wires.py counts what the router does not report against held wires: routed corners facing
# theirs, and patch cells at their M2 shapes. Before the route it lists the clock nets to route as well
# (held_release.txt); after it, it must find none (held_wires.txt). The timing ECO starts from the routed
# patch (ROUTED).
route-patch: $(BACKEND)/routed.odb

# Rewritten only when the list changes, so that a change of the check alone does not route again
$(BACKEND)/held_release.txt: $(BACKEND)/patched.odb eco/check_held_wires.py
	@openroad -python -no_init -no_splash -exit eco/check_held_wires.py $< $(BACKEND)/patched.def \
		$(BACKEND)/patch_cells.txt --list-only --names $@.new --report $(BACKEND)/held_patched.txt \
		> $(BACKEND)/held_patched.log 2>&1 || (cat $(BACKEND)/held_patched.log; exit 1)
	@tail -1 $(BACKEND)/held_patched.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKEND)/routed.stamp: $(BACKEND)/patched.odb $(BACKEND)/held_release.txt eco/route_patch.tcl eco/eco_route.tcl \
		$(SETUP) FORCE
	$(digest)

$(BACKEND)/routed.odb: $(BACKEND)/routed.stamp
	@echo "== patch route"
	@/usr/bin/time -o $(BACKEND)/route_patch.time -f "patch route: %e s, peak %M kB" \
		$(OPENROAD) eco/route_patch.tcl > $(BACKEND)/route_patch.log 2>&1 || (tail -30 $(BACKEND)/route_patch.log; exit 1)
	@grep -E "^(Start cells|Clock net routed|Nets rerouted|Routing round|Rerouted for|Untouched|Clock nets rerouted|Detailed routing)" \
		$(BACKEND)/route_patch.log | cut -c1-200
	@cat $(BACKEND)/route_patch.time

# The check's list stands only once it passes, and the timing ECO waits for it
$(BACKEND)/held_wires.txt: $(BACKEND)/routed.odb eco/check_held_wires.py
	@openroad -python -no_init -no_splash -exit eco/check_held_wires.py $< $(BACKEND)/routed.def \
		$(BACKEND)/patch_cells.txt --report $@.new
	@mv $@.new $@

$(BACKEND)/eco.stamp: $(BACKEND)/held_wires.txt

# ENDPOINT SLACK AGAINST RELEASE 1.2
# Release 1.2's endpoints are timed on the parasitics of its own sign-off run in the checkout, and release 1.3's
# on its own. An endpoint that the patch does not reach may move 2 ps at most, or is listed with its cause.
SLACKS := $(BACKEND)/slacks

$(START_SIGNOFF)/parasitics/%.spef:
	@echo "no release 1.2 sign-off parasitics in $(START_SIGNOFF): make signoff-1.2 in the checkout"
	@exit 1

$(SLACKS)/release-1.2/done: $(START_CHECK) $(START_SIGNOFF)/parasitics/SS.spef $(START_SIGNOFF)/parasitics/FF.spef \
		scripts/endpoint_slacks.py
	python3 scripts/endpoint_slacks.py $(START_DB) --spef SS=$(START_SIGNOFF)/parasitics/SS.spef \
		--spef FF=$(START_SIGNOFF)/parasitics/FF.spef --out $(SLACKS)/release-1.2 --jobs 2
	@touch $@

compare-slack: $(SLACKS)/release-1.2/done $(BACKEND)/eco_final.odb
	python3 scripts/endpoint_slacks.py $(BACKEND)/eco_final.odb --spef SS=$(ECO_SIGNOFF)/parasitics/SS.spef \
		--spef FF=$(ECO_SIGNOFF)/parasitics/FF.spef --out $(SLACKS)/release-1.3 --jobs 2
	cat $(BACKEND)/patch_cells.txt $(BACKEND)/eco_changes.txt > $(SLACKS)/changes.txt
	python3 scripts/compare_endpoint_slack.py $(SLACKS)/release-1.2 $(SLACKS)/release-1.3 \
		--changes $(SLACKS)/changes.txt | tee $(BACKEND)/endpoint_slack.txt

# LAYOUT PICTURE
# The final database with the patch's cells marked
patch-picture: $(BACKEND)/eco_final.odb
	klayout -zz -rd gds=$(BACKEND)/eco_final.gds -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd picture=$(BACKEND)/eco_final_patch.png -rd mark='^(eco_|u_config_registers\.chi2_cut)' \
		-r flow/layout_picture.py

# SIGN-OFF
# The sign-off run on signoff/tfe_chi2_cut.toml and the own checks of release 1.3. Bit slices, the tree builder's
# estimate and the clock layers are held to release 1.2's build, which the patch starts from, and the pins to
# release 1.2's table, which doc/ brings unpatched. A miss is reported and the other checks still run.
signoff-1.3: eco $(BACKEND)/synthesis_changes.txt
	@status=0; \
	signoff run signoff/tfe_chi2_cut.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || status=1; \
	python3 scripts/check_floorplan.py $(BACKEND)/eco_final.odb || status=1; \
	python3 scripts/check_bitslice.py $(BACKEND)/eco_final.odb $(START_BUILD)/flow/bitslice_sites.tsv || status=1; \
	python3 scripts/check_vt.py $(BACKEND)/eco_final.odb || status=1; \
	python3 scripts/check_clock_tree.py $(BACKEND)/eco_final.odb --spef-slow $(ECO_SIGNOFF)/parasitics/SS.spef \
		--spef-fast $(ECO_SIGNOFF)/parasitics/FF.spef | tee $(BACKEND)/clock_tree_signoff.txt || status=1; \
	python3 scripts/compare_clock_tree.py $(START_BUILD)/backend/clock_tree_estimate.txt \
		$(BACKEND)/clock_tree_signoff.txt || status=1; \
	python3 scripts/check_clock_layers.py $(BACKEND)/eco_final.def || status=1; \
	python3 scripts/check_clock_layers.py $(BACKEND)/eco_final.def --no-worse-than $(START_BUILD)/backend/eco_final.def \
		|| status=1; \
	python3 scripts/report_crossing.py --signoff $(ECO_SIGNOFF) --design $(BACKEND)/eco_final.odb \
		--workdir $(BACKEND)/report_crossing || status=1; \
	python3 tests/scan/run_scan_shift.py $(BACKEND)/eco_final.v --chains $(BACKEND)/scan_chains.tsv || status=1; \
	python3 scripts/check_reset_x.py || status=1; \
	$(RELEASE_MAKE) check-views || status=1; \
	$(RELEASE_MAKE) compare-pins || status=1; \
	$(RELEASE_MAKE) compare-slack || status=1; \
	python3 scripts/compare_eco_timing.py --eco $(BACKEND)/eco_paths.tsv --signoff $(ECO_SIGNOFF) \
		| tee $(BACKEND)/eco_timing.txt || status=1; \
	python3 scripts/stage_digests.py --stages release-1.3 --out $(BACKEND)/stage_digests.txt || status=1; \
	exit $$status
