DESIGN := jasmine_csid
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD_DIR ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

export FLOW_HOME BUILD_DIR THREADS DESIGN_JSON
export TMPDIR := /tmp

B := $(BUILD_DIR)
SOURCES = $(shell echo 'package require json; set f [open $(DESIGN_JSON)]; puts [join [dict get [json::json2dict [read $$f]] files]]' | tclsh)
SETTINGS := flow/settings.tcl

# a stage reruns when the hash of its inputs changes; the stamp keeps its date otherwise
define stamp
	@mkdir -p $(dir $@) $(B)/logs
	@sha256sum $(filter-out FORCE,$^) | sed 's|  .*/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(B)/logs/$(1).log 2>&1 || { tail -40 $(B)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(($$(date +%s) - start)) s"
endef

.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn spares global-place place check-floorplan check-supplies early power-sources \
  check-power-sources clean FORCE

synth: $(B)/synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
spares: $(B)/3_spares.odb
global-place: $(B)/3_gpl.odb
place: $(B)/4_place.odb

$(B)/synth.inputs: $(SOURCES) flow/synth.tcl $(SETTINGS) FORCE
	$(stamp)

$(B)/synth.v: $(B)/synth.inputs
	$(call run,synth,yosys -c flow/synth.tcl)
	@cat $(B)/synth_cells.txt

$(B)/floorplan.inputs: $(B)/synth.v flow/floorplan.tcl flow/scan.tcl $(SETTINGS) FORCE
	$(stamp)

$(B)/2_floorplan.odb: $(B)/floorplan.inputs
	$(call run,floorplan,openroad -exit -no_init flow/floorplan.tcl)
	@grep '^floorplan:' $(B)/logs/floorplan.log

$(B)/pdn.inputs: $(B)/2_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)

$(B)/3_pdn.odb: $(B)/pdn.inputs
	$(call run,pdn,openroad -exit -no_init flow/pdn.tcl)

$(B)/spares.inputs: $(B)/3_pdn.odb flow/spares.tcl flow/islands.tcl $(SETTINGS) FORCE
	$(stamp)

$(B)/3_spares.odb: $(B)/spares.inputs
	$(call run,spares,openroad -exit -no_init flow/spares.tcl)
	@grep '^spares:' $(B)/logs/spares.log

$(B)/global_place.inputs: $(B)/3_spares.odb flow/global_place.tcl flow/scan.tcl flow/timing.tcl $(SETTINGS) \
  scripts/check_supplies.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp)

$(B)/3_gpl.odb: $(B)/global_place.inputs
	$(call run,global_place,openroad -exit -no_init flow/global_place.tcl)
	@grep '^scan: chain' $(B)/logs/global_place.log | head -3
	@grep -m1 '^supplies:' $(B)/logs/global_place.log

$(B)/place.inputs: $(B)/3_gpl.odb flow/place.tcl flow/timing.tcl $(SETTINGS) $(wildcard constraints/*.sdc) FORCE
	$(stamp)

$(B)/4_place.odb: $(B)/place.inputs
	$(call run,place,openroad -exit -no_init flow/place.tcl)
	@grep -A3 'worst slack' $(B)/reports/place_timing.rpt || true

# ci holds the global placement to the floorplan and scan targets, make signoff the final database
PLACED_DB ?= $(B)/4_place.odb

check-floorplan: $(PLACED_DB) $(B)/2_floorplan.odb
	FLOORPLAN_DB=$(B)/2_floorplan.odb PLACED_DB=$(PLACED_DB) GLOBAL_PLACEMENT=$(GLOBAL_PLACEMENT) \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# supply pins on their nets; global placement runs the same check on its own database
DESIGN_DB ?= $(PLACED_DB)

check-supplies: $(DESIGN_DB)
	DESIGN_DB=$(DESIGN_DB) openroad -exit -no_init scripts/check_supplies.tcl

early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

power-sources: $(B)/3_pdn.odb
	tclsh scripts/power_sources.tcl

check-power-sources: $(B)/3_pdn.odb
	CHECK=1 tclsh scripts/power_sources.tcl

FORCE:

clean:
	rm -rf $(B)

include flow/backend.mk
include flow/checks.mk

# sign-off of the base: the command with its figures recorded, then the own checks on the final database; the own
# checks run whatever the command's verdict, and the target fails if either failed
.PHONY: signoff signoff-base
signoff-base: backend
	@status=0; \
	flock $(B)/signoff.lock signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) check-scan check-targets CHECK_DB=$(B)/6_final.odb || status=1; \
	$(MAKE) check-floorplan PLACED_DB=$(B)/6_final.odb || status=1; \
	flock $(B)/four_state.lock bash scripts/four_state.sh || status=1; \
	exit $$status

# release: the base, then ECO A on it and ECO B on ECO A, each with its views, sign-off and own checks; the sign-off
# runs and the ECO routes take one lock, since two of them do not fit the machine's memory together, and the rest
# (ECO synthesis, finish, views, own checks) runs beside them; every target runs even when another has failed
signoff: backend
	$(MAKE) -k -j 2 signoff-base eco-a-signoff eco-b-signoff

# the synthesized netlist at SS with ideal clocks and no wires
.PHONY: synth-timing
synth-timing: $(B)/synth.v
	sta -exit -no_init scripts/synth_timing.tcl > $(B)/synth_timing.log 2>&1 || { tail -5 $(B)/synth_timing.log; exit 1; }
	grep -v -i 'warning' $(B)/synth_timing.log | sed -n '/^synth timing/,$$p'

# the bench at another lane count, with the walker's chunk monitor
BENCH_LANES ?= 12

.PHONY: bench-lanes
bench-lanes:
	bash scripts/bench_lanes.sh $(BENCH_LANES) all

# engineering changes: patched sources and their benches, and the revisions made on the routed base
include eco/eco.mk
include flow/eco_flow.mk
