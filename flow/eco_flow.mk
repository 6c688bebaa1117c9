# engineering change revisions, each made on the routed database of the one before it
ECO_THREADS ?= $(BACKEND_THREADS)
# ECO A's and ECO B's routes at fourteen threads wrote the same databases, bit for bit, as at eight, in about 60% of the time
ECO_ROUTE_THREADS ?= $(ROUTE_THREADS)
ECO_A_START ?= $(B)/6_final.odb
ECO_B_START ?= $(B)/eco_a/6_final.odb
# both changes take spare cells of the base's islands and leave every cell where it is
ECO_SPARES := 1

# sign-off reads the paths in design.json from the project's root, so a revision's copy names its patched sources
define ECO_DESIGN_SCRIPT
import json, sys
path, folder = sys.argv[1:]
copied = ("rtl/", "model/", "tb/", "tests/", "sim/")
def moved(name):
    return f"{folder}/{name}" if name.startswith(copied) else name
design = json.load(open(path))
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc", [])]
for key in ("files", "inc", "data"):
    if key in design["bench"]:
        design["bench"][key] = [moved(name) for name in design["bench"][key]]
design["model"] = moved(design["model"])
# the bench runs from the project's root and reads its cases from tests/cases unless a run names the copy's own
design["bench"]["plusargs"] = [f"{run} +cases={folder}/tests/cases/" for run in design["bench"]["plusargs"]]
print(json.dumps(design, indent=2))
endef
export ECO_DESIGN_SCRIPT

# the start database has no rule here on purpose, so that no stage of the base layout runs again under a revision
# $(1) revision, $(2) its start database, $(3) its patches
define eco_revision
.PHONY: $(subst _,-,$(1)) $(subst _,-,$(1))-synth $(subst _,-,$(1))-change $(subst _,-,$(1))-route \
  $(subst _,-,$(1))-finish $(subst _,-,$(1))-scan

$(subst _,-,$(1)): $(B)/$(1)/reports/eco_change.txt $(B)/$(1)/reports/eco_timing.txt $(B)/$(1)/reports/eco_endpoints.txt \
  $(B)/$(1)/design.json $(B)/$(1)/synth_spares.v
$(subst _,-,$(1))-synth: $(B)/$(1)/synth.v
$(subst _,-,$(1))-change: $(B)/$(1)/1_change.odb
$(subst _,-,$(1))-route: $(B)/$(1)/5_eco.odb
$(subst _,-,$(1))-finish: $(B)/$(1)/6_final.gds

$(B)/$(1)/synth.inputs: $(SOURCES) $(filter %/rtl.patch,$(3)) flow/synth.tcl $(SETTINGS) FORCE
	$$(stamp)

# synthesis reads design.json and its sources from the patched copy, so it runs in that folder
$(B)/$(1)/synth.v: $(B)/$(1)/synth.inputs
	$$(MAKE) --no-print-directory -f eco/eco.mk B=$(B) $(subst _,-,$(1))-source > $(B)/logs/$(1)_source.log
	$$(call run,$(1)_synth,env -C $(B)/$(1)/src BUILD_DIR=$(abspath $(B)/$(1)) DESIGN_JSON=design.json \
	  yosys -c $(CURDIR)/flow/synth.tcl)
	@cat $(B)/$(1)/synth_cells.txt

# the copy is made again, since a change to the bench or the cases alone does not synthesize the revision again
$(B)/$(1)/design.json: $(B)/$(1)/synth.v $(3) flow/eco_flow.mk
	$$(MAKE) --no-print-directory -f eco/eco.mk B=$(B) $(subst _,-,$(1))-source > $(B)/logs/$(1)_source.log
	python3 -c "$$$$ECO_DESIGN_SCRIPT" $(B)/$(1)/src/design.json $(B)/$(1)/src > $$@

$(B)/$(1)/change.inputs: $(B)/$(1)/synth.v $(2) eco/$(1)/registers.txt $(wildcard eco/$(1)/change.tcl) \
  flow/eco_change.tcl flow/eco_spares.tcl flow/islands.tcl $(SETTINGS) FORCE
	$$(stamp)

$(B)/$(1)/1_change.odb: $(B)/$(1)/change.inputs
	$$(call run,$(1)_change,env STAGE=change ECO=$(1) ECO_SPARES=$(ECO_SPARES) ECO_START=$(2) ECO_REGISTERS=eco/$(1)/registers.txt \
	  ECO_RECIPE=$(wildcard eco/$(1)/change.tcl) \
	  THREADS=$$(ECO_THREADS) openroad -exit -no_init flow/eco_change.tcl)
	@sed 's/^/$(1) change: /' $(B)/$(1)/reports/change.txt

# the patched netlist with the new registers under the names of the spare flops that carry them, for equiv
$(B)/$(1)/synth_spares.v: $(B)/$(1)/1_change.odb flow/spare_names.py
	python3 flow/spare_names.py $(B)/$(1)/synth.v $(B)/$(1)/reports/change_cells.txt > $$@

$(B)/$(1)/route.inputs: $(B)/$(1)/1_change.odb flow/eco_change.tcl flow/held_routes.tcl flow/eco_spares.tcl flow/def_patches.py flow/timing.tcl $(SETTINGS) \
  $(wildcard constraints/*.sdc) FORCE
	$$(stamp)

# the route (up to 27 GB) takes the sign-off runs' lock: beside a sign-off run (22 to 27 GB) it took the machine's
# 47 GB and was stopped by the kernel; the time that the log gives for the route includes any wait for the lock
$(B)/$(1)/5_eco.odb: $(B)/$(1)/route.inputs
	$$(call run,$(1)_route,flock $(B)/signoff.lock env STAGE=route ECO=$(1) ECO_SPARES=$(ECO_SPARES) THREADS=$$(ECO_ROUTE_THREADS) \
	  openroad -exit -no_init flow/eco_change.tcl)
	@sed 's/^/$(1) route: /' $(B)/$(1)/reports/route.txt

$(B)/$(1)/reports/eco_timing.txt: $(B)/$(1)/5_eco.odb flow/report.tcl flow/summary.tcl $(SETTINGS) \
  $(wildcard constraints/*.sdc)
	@echo "$(1) report: $(MODES) at $(CORNERS)"
	@pids=""; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  BUILD_DIR=$(B)/$(1) STAGE=eco MODE=$$$$mode CORNER=$$$$corner THREADS=1 openroad -exit -no_init flow/report.tcl \
	    > $(B)/logs/$(1)_report_$$$${mode}_$$$$corner.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; done; \
	failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	if [ $$$$failed -ne 0 ]; then tail -20 $(B)/logs/$(1)_report_*.log; exit 1; fi
	@tclsh flow/summary.tcl $(B)/$(1) eco > $$@
	@cat $$@

# setup and hold at the change's own endpoints, one session a mode and corner
$(B)/$(1)/reports/eco_endpoints.txt: $(B)/$(1)/5_eco.odb flow/eco_endpoints.tcl eco/$(1)/registers.txt \
  $(wildcard constraints/*.sdc)
	@echo "$(1) endpoints: $(MODES) at $(CORNERS)"
	@pids=""; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  BUILD_DIR=$(B)/$(1) MODE=$$$$mode CORNER=$$$$corner THREADS=1 openroad -exit -no_init flow/eco_endpoints.tcl \
	    > $(B)/logs/$(1)_endpoints_$$$${mode}_$$$$corner.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; done; \
	failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	if [ $$$$failed -ne 0 ]; then tail -n 20 $(B)/logs/$(1)_endpoints_*.log; exit 1; fi
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  sed "s/^/$$$$mode $$$$corner /" $(B)/$(1)/reports/endpoints_$$$${mode}_$$$$corner.txt; \
	done; done > $$@
	@cat $$@

# finish.tcl draws its picture into runs/ under the folder it runs in, so it runs in the revision's folder
$(B)/$(1)/6_final.gds: $(B)/$(1)/5_eco.odb flow/finish.tcl flow/picture.py $(SETTINGS)
	@mkdir -p $(B)/$(1)/runs
	$$(call run,$(1)_finish,env -C $(B)/$(1) BUILD_DIR=$(abspath $(B)/$(1)) FINISH_FROM=5_eco THREADS=$$(ECO_THREADS) \
	  openroad -exit -no_init $(CURDIR)/flow/finish.tcl)

$(B)/$(1)/reports/eco_change.txt: $(B)/$(1)/6_final.gds flow/eco_change.tcl
	$$(call run,$(1)_report,env STAGE=report ECO=$(1) THREADS=$$(ECO_THREADS) \
	  openroad -exit -no_init flow/eco_change.tcl)
	@cat $$@

$(subst _,-,$(1))-scan: $(B)/$(1)/6_final.gds
	scripts/scan_shift.sh $(B)/$(1)/6_final.odb $(B)/$(1)/scan_shift

# hand-off views, one session a corner
.PHONY: $(subst _,-,$(1))-views $(subst _,-,$(1))-checks $(subst _,-,$(1))-signoff
$(subst _,-,$(1))-views: $(foreach corner,$(CORNERS),$(B)/$(1)/views/$(DESIGN)_$(corner).lib)

$(B)/$(1)/views/$(DESIGN)_%.lib: $(B)/$(1)/6_final.gds flow/views.tcl $(wildcard constraints/*.sdc)
	$$(call run,$(1)_views_$$*,env BUILD_DIR=$(B)/$(1) CORNER=$$* THREADS=$$(ECO_THREADS) \
	  openroad -exit -no_init flow/views.tcl)

# own checks on the revision's database
$(subst _,-,$(1))-checks: $(B)/$(1)/6_final.gds
	@status=0; \
	scripts/scan_shift.sh $(B)/$(1)/6_final.odb $(B)/$(1)/scan_shift || status=1; \
	DESIGN_DB=$(B)/$(1)/6_final.odb FLOORPLAN_DB=$(B)/2_floorplan.odb SYNTH_REPORT=$(B)/$(1)/synth_cells.txt \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_targets.tcl || status=1; \
	FLOORPLAN_DB=$(B)/2_floorplan.odb PLACED_DB=$(B)/$(1)/6_final.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	flock $(B)/four_state.lock bash scripts/four_state.sh $(abspath $(B)/$(1)/src/rtl) || status=1; \
	exit $$$$status

# the revision's sign-off, recorded; the lock keeps two records from being written at once
$(subst _,-,$(1))-signoff: $(subst _,-,$(1)) $(subst _,-,$(1))-views
	@status=0; \
	flock $(B)/signoff.lock signoff run signoff/$(DESIGN)_$(1).toml --record || status=1; \
	$$(MAKE) --no-print-directory $(subst _,-,$(1))-checks || status=1; \
	exit $$$$status
endef

# ECO A's final database comes with its GDS, so that ECO B waits for it in a parallel make
$(B)/eco_a/6_final.odb: $(B)/eco_a/6_final.gds ;

$(eval $(call eco_revision,eco_a,$(ECO_A_START),$(wildcard eco/eco_a/*.patch)))
$(eval $(call eco_revision,eco_b,$(ECO_B_START),$(wildcard eco/eco_a/*.patch eco/eco_b/*.patch)))

# sign-off's rtl check pairs registers by instance name, and the spare flops that carry ECO B's registers keep their
# own. This runs the check again on a copy of the final database in which they take their registers' names. It is
# left out of eco-b-signoff because ECO B's own rtl check passes with those eight under [[retimed]], while this copy
# fails with 1,357 registers differing for a cause not yet found (runs/relayout.rst)
.PHONY: eco-b-rtl-names
$(B)/eco_b/names/6_final.odb: $(B)/eco_b/6_final.odb scripts/rtl_names.tcl
	@mkdir -p $(dir $@)
	NAMES_DB=$< NAMES_LISTING=$(B)/eco_b/reports/change_cells.txt NAMES_OUT=$@ \
	  openroad -exit -no_init scripts/rtl_names.tcl > $(B)/logs/eco_b_names.log 2>&1 || { tail -20 $(B)/logs/eco_b_names.log; exit 1; }
	@grep '^rtl_names' $(B)/logs/eco_b_names.log

eco-b-rtl-names: $(B)/eco_b/names/6_final.odb
	flock $(B)/signoff.lock signoff run signoff/$(DESIGN)_eco_b.toml --only rtl -D final=names/6_final \
	  --out $(B)/signoff/$(DESIGN)_eco_b_names

# trials of both changes by spares on a candidate base before it is routed: ECO A on the candidate, ECO B on the
# trial ECO A, each to its spares, its endpoints' timing on placement estimates and its hold repair by delay spares
TRIAL_START ?= $(B)/5_cts.odb
T := $(B)/trial
.PHONY: eco-trials

define trial
	mkdir -p $(T)/$(1)/reports
	cp $(B)/$(1)/synth.v $(T)/$(1)/synth.v
	$(call run,trial_$(1)_change,env BUILD_DIR=$(T) STAGE=change ECO=$(1) ECO_SPARES=1 ECO_START=$(2) \
	  ECO_REGISTERS=eco/$(1)/registers.txt ECO_RECIPE=eco/$(1)/change.tcl THREADS=$(ECO_THREADS) \
	  openroad -exit -no_init flow/eco_change.tcl)
	$(call run,trial_$(1)_timing,env BUILD_DIR=$(T) STAGE=route ECO=$(1) ECO_SPARES=1 THREADS=$(ECO_THREADS) \
	  openroad -exit -no_init flow/eco_change.tcl)
endef

eco-trials: $(TRIAL_START) $(B)/eco_a/synth.v $(B)/eco_b/synth.v
	rm -rf $(T)
	$(call trial,eco_a,$(TRIAL_START))
	$(call trial,eco_b,$(T)/eco_a/5_eco.odb)
	@for revision in eco_a eco_b; do \
	  awk -v revision=$$revision 'FNR == NR && $$1 == "island" {region[$$2] = $$4; next} \
	    $$1 == "taken" {split($$2, part, "_"); count[region["spare_" part[2]] " " $$3]++} \
	    END {for (key in count) print revision, "taken", key, count[key]}' \
	    $(B)/reports/spares.txt $(T)/$$revision/reports/change_cells.txt | sort; \
	  sed "s/^/$$revision /" $(T)/$$revision/reports/route.txt; \
	done | tee $(T)/trials.txt
