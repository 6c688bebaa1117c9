# the back end runs at a fixed thread count so that its results repeat
BACKEND_THREADS := 8
BACKEND_OPENROAD := env THREADS=$(BACKEND_THREADS) openroad -exit -no_init
# The detailed route runs alone on the machine and takes most of the back end's time, so it gets fourteen threads.
# At fourteen threads it wrote release 1.1's base in half the time of eight. Its memory hardly follows the thread
# count: the spare-island base took 37 to 40 GB in the first passes at ten threads as at fourteen.
ROUTE_THREADS := 14
MODES := func shift
CORNERS := slow typical fast
VIEWS := $(B)/views/$(DESIGN).lef $(foreach corner,$(CORNERS),$(B)/views/$(DESIGN)_$(corner).lib)

# one timing session a mode and corner, on one thread each
define report
	@mkdir -p $(B)/reports $(B)/logs
	@echo "$(1) report: $(MODES) at $(CORNERS)"
	@pids=""; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  STAGE=$(1) MODE=$$mode CORNER=$$corner THREADS=1 openroad -exit -no_init flow/report.tcl \
	    > $(B)/logs/$(1)_report_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -20 $(B)/logs/$(1)_report_*.log; exit 1; fi
	@tclsh flow/summary.tcl $(B) $(1) > $@
	@cat $@
endef

.PHONY: cts global-route detailed-route route eco finish views backend

cts: $(B)/5_cts.odb $(B)/reports/cts_timing.txt
global-route: $(B)/5_grt.odb
detailed-route: $(B)/5_drt.odb
route: $(B)/5_route.odb $(B)/reports/route_timing.txt
eco: $(B)/5_eco.odb $(B)/reports/eco_timing.txt
finish: $(B)/6_final.gds
views: $(VIEWS) $(B)/reports/final_timing.txt
backend: cts route eco finish views

$(B)/cts.inputs: $(B)/4_place.odb flow/cts.tcl flow/timing.tcl $(SETTINGS) $(wildcard constraints/*.sdc) FORCE
	$(stamp)

$(B)/5_cts.odb: $(B)/cts.inputs
	$(call run,cts,$(BACKEND_OPENROAD) flow/cts.tcl)

$(B)/reports/cts_timing.txt: $(B)/5_cts.odb flow/report.tcl flow/summary.tcl $(SETTINGS) $(wildcard constraints/*.sdc)
	$(call report,cts)

$(B)/global_route.inputs: $(B)/5_cts.odb flow/global_route.tcl flow/timing.tcl $(SETTINGS) FORCE
	$(stamp)

$(B)/5_grt.odb: $(B)/global_route.inputs
	$(call run,global_route,$(BACKEND_OPENROAD) flow/global_route.tcl)
	@grep -A12 'Final congestion report' $(B)/logs/global_route.log | tail -13
	@cat $(B)/reports/global_route.txt

$(B)/route.inputs: $(B)/5_grt.odb flow/route.tcl $(SETTINGS) FORCE
	$(stamp)

$(B)/5_drt.odb: $(B)/route.inputs
	$(call run,route,env THREADS=$(ROUTE_THREADS) openroad -exit -no_init flow/route.tcl)
	@sed 's/^/route: /' $(B)/reports/detailed_route.txt

# the markers that the router's eight passes leave are mended by moving the cells whose pins they touch
$(B)/route_mend.inputs: $(B)/5_drt.odb flow/route_mend.tcl flow/held_routes.tcl flow/def_patches.py $(SETTINGS) FORCE
	$(stamp)

# one session a round, at most three; the round that leaves no marker, or the third, writes 5_route.odb
$(B)/5_route.odb: $(B)/route_mend.inputs
	@rm -f $@ $(B)/5_mend*.odb $(B)/reports/route_mend_*.txt $(B)/reports/mend*_drc.rpt
	@for round in 1 2 3; do \
	  [ -f $@ ] && break; \
	  echo "route mend: round $$round"; start=$$(date +%s); \
	  ROUND=$$round THREADS=$(ROUTE_THREADS) openroad -exit -no_init flow/route_mend.tcl \
	    > $(B)/logs/route_mend_$$round.log 2>&1 || { tail -40 $(B)/logs/route_mend_$$round.log; exit 1; }; \
	  echo "route mend: round $$round, $$(($$(date +%s) - start)) s"; \
	  grep -h '^moved\|^markers_before\|^violations' $(B)/reports/route_mend_$$round.txt | sed 's/^/route mend: /'; \
	done
	@sed 's/^/route mend: /' $(B)/reports/route.txt

$(B)/reports/route_timing.txt: $(B)/5_route.odb flow/report.tcl flow/summary.tcl $(SETTINGS) $(wildcard constraints/*.sdc)
	$(call report,route)

$(B)/eco.inputs: $(B)/5_route.odb $(B)/reports/route_timing.txt flow/eco.tcl flow/held_routes.tcl flow/def_patches.py flow/timing.tcl $(SETTINGS) $(wildcard constraints/*.sdc) FORCE
	$(stamp)

$(B)/5_eco.odb: $(B)/eco.inputs
	$(call run,eco,$(BACKEND_OPENROAD) flow/eco.tcl)
	@sed 's/^/eco: /' $(B)/reports/eco.txt

$(B)/reports/eco_timing.txt: $(B)/5_eco.odb flow/report.tcl flow/summary.tcl $(SETTINGS) $(wildcard constraints/*.sdc)
	$(call report,eco)

$(B)/port_clocks.inputs: $(B)/5_eco.odb flow/port_clocks.tcl flow/held_routes.tcl flow/def_patches.py flow/timing.tcl \
  $(SETTINGS) $(wildcard constraints/*.sdc) FORCE
	$(stamp)

$(B)/5_port.odb: $(B)/port_clocks.inputs
	$(call run,port_clocks,env THREADS=$(ROUTE_THREADS) openroad -exit -no_init flow/port_clocks.tcl)
	@sed 's/^/port_clocks: /' $(B)/reports/port_clocks.txt

$(B)/finish.inputs: $(B)/5_port.odb flow/finish.tcl flow/picture.py $(SETTINGS) FORCE
	$(stamp)

$(B)/6_final.gds: $(B)/finish.inputs
	$(call run,finish,$(BACKEND_OPENROAD) flow/finish.tcl)

$(B)/views/$(DESIGN)_%.lib: $(B)/6_final.gds flow/views.tcl $(wildcard constraints/*.sdc)
	$(call run,views_$*,CORNER=$* $(BACKEND_OPENROAD) flow/views.tcl)

$(B)/views/$(DESIGN).lef: $(B)/views/$(DESIGN)_typical.lib

$(B)/reports/final_timing.txt: $(foreach corner,$(CORNERS),$(B)/views/$(DESIGN)_$(corner).lib) flow/report.tcl flow/summary.tcl \
  $(SETTINGS) $(wildcard constraints/*.sdc)
	$(call report,final)
